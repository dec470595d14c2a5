Top: tile abstract obstructions
===============================

The top's first global route, on a placed top with a provisional tile abstract,
used M3 to M6 across the tiles, and M7 carried 0.3% of the routing demand. The
links from the south strip to the lower row's spine pins, which the plan runs on
M7 over the lower row, crossed the tile on M3 instead, as in this guide of
``tile_vec_data[100]`` (tile 0's ``vec_data[100]``)::

   37620 10260 38190 79800 M3

``write_abstract_lef`` without options obstructs only the shapes in the tile's
database. Before the tile is routed those are its supply straps and rails, so
its obstruction on M3 was 108 strap rectangles and the rest of the tile looked
free to the top. After routing the gaps between the tile's own wires would look
free in the same way. With ``write_abstract_lef -bloat_occupied_layers`` every
layer the tile uses (M1 to M6) is obstructed over the whole tile, and the top can
cross a tile on M7 only, as the plan intends. The tile's views stage needs this
option; until it has it, the top's congestion figures come from an abstract
written with it from the tile's database.

The first provisional timing models also carried the tile's unbuffered clock
net as its clock insertion (2,752 ps), as the record of the tile's views before
and after the clock tree describes; the models are now written after the tile's
tree.

.. list-table::
   :header-rows: 1

   * - abstract
     - M3 obstruction over the tile
     - M7 share of the top's global routing demand
   * - plain
     - 108 strap rectangles
     - 0.3%
   * - ``-bloat_occupied_layers``
     - the whole tile
     - see the top placement record

Not checked: pin access at the tile's edge with the bloated obstruction, which
detailed routing will show.
