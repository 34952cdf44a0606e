import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
index = layout.find_layer(50, 0)
if index is None:
    sys.exit("no M5 in " + source)
shapes = layout.top_cell().shapes(index)
shape = next(iter(shapes.each()), None)
if shape is None:
    sys.exit("no M5 shape in the top cell of " + source)
shape.transform(db.Trans(0, int(round(0.08 / layout.dbu))))
layout.write(target)
