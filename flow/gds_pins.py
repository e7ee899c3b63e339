# Pin shapes of the hand-off GDS

import os
import klayout.db as db

# Copy every pin shape from datatype 16 to 20, so that the wires of the next level reach the pins.
layout = db.Layout()
layout.read(os.environ["VIEW_GDS_IN"])
metal_layers = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
top = layout.top_cell()
copied = 0
for number, name in metal_layers.items():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    drawing = layout.layer(number, 20)
    for shape in top.shapes(pin).each():
        top.shapes(drawing).insert(shape)
        copied += 1
    print(f"Views: {name} pins copied to datatype 20")
layout.write(os.environ["VIEW_GDS_OUT"])
print(f"Views: {copied} pin shapes copied, {os.environ['VIEW_GDS_OUT']} written")
