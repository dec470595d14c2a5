Top: south strip height
=======================

The first placed top failed legalisation in the south strip::

   [INFO DPL-0034] Detailed placement failed on the following 27 instances:
   [INFO DPL-0035]  g_bank\[5\].u_bank_port/vec_data_q\[254\]$_DFF_P_
   [INFO DPL-0035]  g_bank\[1\].u_bank_port/vec_data_q\[175\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The floorplan had sized the strip from the area of all bank port slices spread
over the whole width (5.94 um). But each slice sits under the tile pins it
feeds, since the links rise straight on M7 over the lower row, and two thirds of
a column's slice cells belong to the vector links of its lower and upper tile,
whose pins span only the western 57 um of the tile (1.7 to 58.2 um in R0). With
a port buffer for each of the 518 vector ports, those cells need 333 um2 there
against the 336 um2 of rows that the thin strip offered, so the legaliser ran
out of sites.

The strip is now sized from that densest span: the vector slices' share of a
column's bank port cells (by port count) plus their port buffers, at the strip's
fill of 0.55, in whole row pairs.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - strip height
     - 5.94 um
     - 10.80 um
   * - die
     - 619.5 x 212.2 um
     - 619.5 x 217.1 um
   * - cells not legalised
     - 27
     - 0
   * - setup WNS after placement repair, SS
     - -257.7 ps (before legalisation)
     - -315.1 ps

The worse slack after the change does not come from the strip: the worst paths
in both runs start at the controller ports (see the placement record of the same
day).
