Tile port budgets from the top's placed paths
=============================================

The tile's port budgets were first set from estimates of the top side of each
link (a register, then up to 150 um of M7 from the south strip or 300 um of
spine). The placed top, with the tile's views after its clock tree, gave the real
figures: the worst arrival at a tile input over all eight tiles, and the time the
top needs after a tile output (setup and uncertainty included), both from the
top's ideal clock.

.. code-block:: text

   INPUT responses worst arrival 341.2 at u_tile4/vec_valid
   INPUT request_ready worst arrival 575.6 at u_tile5/vec_req_ready
   INPUT msg_in worst arrival 382.3 at u_tile4/msg_in_valid
   INPUT home_bound worst arrival 386.0 at u_tile3/home_bound[23]
   INPUT reset worst arrival 372.1 at u_tile7/core_rst_n
   INPUT send_ready worst arrival 319.2 at u_tile0/msg_out_ready
   OUTPUT response_ready needs 595.3 after the pin at u_tile7/vec_ready
   OUTPUT requests needs 249.6 after the pin at u_tile4/adj_req_valid
   OUTPUT msg_in_ready needs 589.5 after the pin at u_tile4/msg_in_ready
   OUTPUT sends needs 507.8 after the pin at u_tile4/cand_valid
   OUTPUT idle needs 364.0 after the pin at u_tile7/tile_idle

The upper row sets every figure: its spine edge is furthest from the south strip,
and tiles 0 and 4 are furthest from the spine centre. The budgets were raised to
cover these figures with a little margin. Each registered port keeps well over
200 ps inside the tile for a port register or its output buffer.

.. list-table::
   :header-rows: 1

   * - ports
     - first budget (ps)
     - top measured (ps)
     - budget (ps)
   * - bank responses in
     - 250
     - 341
     - 400
   * - response readies out
     - 480
     - 595
     - 600
   * - bank requests out
     - 300
     - 250
     - 300
   * - request readies in
     - 450
     - 576
     - 500
   * - walk steps, home bound, core reset in
     - 300
     - 386
     - 400
   * - input ready out
     - 500
     - 590
     - 600
   * - walk steps, candidates out
     - 350
     - 508
     - 520
   * - tile idle out
     - 350
     - 364
     - 520
   * - step and candidate readies in
     - 300
     - 319
     - 350

The request readies do not close from either side. The top delivers them at
576 ps (bank port 330, port buffer 45, the slice's gate 57, 100 ps to an
upper-row tile) and the tile takes 325 ps from the pin to the 33 enables of its
request register, 901 ps in all against 808. The budget of 500 ps asks the top
for one strong repeater on the upper-row runs and the tile for a request
register behind a clock gate, whose enable is the ready alone. These figures
rest on estimated parasitics and an ideal clock at the top; routing was not run.

With the revised budgets the tile placed at -7.7 ps (TNS -7.7 ps), the worst path
``adj_req_ready`` into bit 31 of the adjacency request register; it was -1.8 ps
on ``msg_in_valid`` with the first budgets.
