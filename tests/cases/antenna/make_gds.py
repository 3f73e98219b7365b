# Generator of the antenna check's test layout (tests/cases/antenna/expected.txt lists what the check must report).
# Writes a GDS with five single-gate structures, each a transistor gate (GatPoly over Activ) joined by a
# contact to Metal1, on the kit's layer numbers; run as
#   klayout -b -r tests/cases/antenna/make_gds.py -rd gds=OUT.gds
# Gate area is 0.13 x 1.00 = 0.13 um2 in each, so a metal area of 26 um2 is the ratio of 200.
#   short_m1     Metal1 of 10 um2 (ratio 77): passes
#   long_m1      Metal1 of 40 um2 (ratio 308): fails on Metal1
#   diode_m1     as long_m1, with a diffusion joined on Metal1: passes
#   diode_m2     as long_m1, with a diffusion that only Metal2 joins: fails on Metal1, since the diffusion is
#                not joined while Metal1 is etched
#   long_m4      Metal1 stub, then Metal2, Metal3 and Metal4, 40 um2 on Metal4 (ratio 308): fails on Metal4
#   edge_m1      Metal1 of 27.3 um2 (ratio 210): over the limit, within the 220 that may stand
import pya

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
    "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_test")
index = {name: layout.layer(*numbers) for name, numbers in LAYERS.items()}


def box(cell, layer, x1, y1, x2, y2):
    cell.shapes(index[layer]).insert(pya.DBox(x1, y1, x2, y2))


def gate(cell):
    # Activ 1.0 um tall, GatPoly 0.13 um wide across it, extended onto the field to a contact pad
    box(cell, "Activ", 0.0, 0.0, 0.8, 1.0)
    box(cell, "GatPoly", 0.335, -0.2, 0.465, 1.6)
    box(cell, "GatPoly", 0.24, 1.3, 0.56, 1.6)
    box(cell, "Cont", 0.32, 1.37, 0.48, 1.53)


def via_stack(cell, x, y, upto):
    # a via of 0.19 um with landing pads of 0.4 um from Metal1 to the named metal
    order = [("Via1", "Metal2"), ("Via2", "Metal3"), ("Via3", "Metal4")]
    for via, metal in order:
        box(cell, via, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(cell, metal, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        if metal == upto:
            break


def diffusion(cell, x, y):
    # an n diffusion of 1 um2 with one contact: a diode in the deck's sense
    box(cell, "Activ", x, y, x + 1.0, y + 1.0)
    box(cell, "Cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, "Metal1", x + 0.3, y + 0.3, x + 0.7, y + 0.7)


def structure(name, x0, build):
    cell = layout.create_cell(name)
    gate(cell)
    build(cell)
    top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(x0, 0.0)))


def short_m1(cell):
    box(cell, "Metal1", 0.2, 1.25, 1.2, 11.25)


def long_m1(cell):
    box(cell, "Metal1", 0.2, 1.25, 1.2, 41.25)


def diode_m1(cell):
    long_m1(cell)
    diffusion(cell, 2.0, 40.0)
    box(cell, "Metal1", 1.2, 40.3, 2.7, 40.7)


def diode_m2(cell):
    long_m1(cell)
    diffusion(cell, 3.0, 40.0)
    via_stack(cell, 0.7, 40.8, "Metal2")
    via_stack(cell, 3.5, 40.5, "Metal2")
    box(cell, "Metal2", 0.5, 40.3, 3.7, 40.7)


def edge_m1(cell):
    box(cell, "Metal1", 0.2, 1.25, 1.2, 28.55)


def long_m4(cell):
    box(cell, "Metal1", 0.2, 1.25, 1.2, 2.25)
    via_stack(cell, 0.7, 1.75, "Metal4")
    box(cell, "Metal4", 0.2, 1.75, 1.2, 41.75)


for number, (name, build) in enumerate([("short_m1", short_m1), ("long_m1", long_m1), ("diode_m1", diode_m1),
                                        ("diode_m2", diode_m2), ("long_m4", long_m4),
                                        ("edge_m1", edge_m1)]):
    structure(name, 20.0 * number, build)

layout.write(gds)
