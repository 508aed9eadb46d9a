import pya

# PIN SHAPES ONTO DRAWN METAL
# The DEF's pins stream to the pin datatype alone. A wire of the parent that ends on a pin then
# touches no drawn metal, so each pin shape is copied to the drawn layer of its metal.
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = {"M%d" % index: 10 * index for index in range(2, 10)}
METALS["M1"] = 19

layout = pya.Layout()
layout.read(in_gds)
cell = layout.cell(top)
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawn_layer = layout.layer(number, DRAWN_DATATYPE)
    for shape in cell.shapes(pin_layer).each():
        cell.shapes(drawn_layer).insert(shape)
        copied += 1
print("gds_pins: %d pin shapes copied onto drawn metal in %s" % (copied, top))

# No time stamps, so that the same layout always gives the same file, which sign-off compares
# between a block's run and its parent's.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_gds, options)
