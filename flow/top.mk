# Top clock tree, routing, final stages and GDS
