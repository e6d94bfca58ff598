# Bad input for scripts/antenna_gds.py: one NMOS gate whose poly is joined by a
# contact to a 40 x 40 um Metal1 plate, with no diode on the net. Its Metal1
# ratio is about 18,900 against the limit of 200, so the check must fail.
# With -rd diode=1 a contacted n-diffusion of 1 um2 joins the plate on Metal1,
# and the check must pass.
# Run with KLayout: klayout -b -r tests/cases/antenna_plate.py -rd gds=OUT.gds [-rd diode=1]
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_plate")
um = lambda value: int(round(value / layout.dbu))


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))


box(1, 0.0, 0.0, 1.0, 0.65)        # Activ
box(5, 0.43, -0.2, 0.56, 1.6)      # GatPoly across it: a 0.13 x 0.65 um gate
box(5, 0.3, 1.0, 0.7, 1.6)         # poly landing for the contact
box(6, 0.41, 1.2, 0.57, 1.36)      # Cont
box(8, 0.0, 1.0, 40.0, 41.0)       # Metal1 plate
if globals().get("diode") == "1":
    box(1, 10.0, 10.0, 11.0, 11.0)  # Activ, no poly: contacted n-diffusion
    box(6, 10.42, 10.42, 10.58, 10.58)
layout.write(gds)
