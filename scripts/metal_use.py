import sys

import klayout.db as db

# drawn layers of the kit's layer map
layers = [('Metal1', 8), ('Metal2', 10), ('Metal3', 30), ('Metal4', 50), ('Metal5', 67),
          ('TopMetal1', 126), ('TopMetal2', 134)]

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
die = top.dbbox()
die_area = die.width() * die.height()
print('%s: die %.2f x %.2f um' % (sys.argv[1], die.width(), die.height()))
print('%-10s %14s %8s' % ('layer', 'area (um2)', 'density'))
for name, number in layers:
    index = layout.find_layer(number, 0)
    if index is None:
        print('%-10s %14s %8s' % (name, '0', '0.0%'))
        continue
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    area = region.area() * layout.dbu * layout.dbu
    print('%-10s %14.0f %7.1f%%' % (name, area, 100.0 * area / die_area))
