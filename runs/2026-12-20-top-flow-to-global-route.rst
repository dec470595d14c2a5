Top: the committed flow through its clock tree and shift-mode hold
==================================================================

``make top-route-global NUM_THREADS=4`` ran the top from synthesis with the
committed scripts: scan chains stitched and reordered by clock arrival, the top
clock script, setup repair limited to the worst paths with the long-wire
repeaters kept, and legalisation within half a tile. The tile's views came from
the tile's clock-tree stage of the same commit, so the tile's timing is an
estimate here.

.. code-block:: text

   place_global: setup WNS -15.7 TNS -20.0 hold WNS -6.5 ps, area 89110 um2, utilisation 65.2%
   place_detail: setup WNS 2.7 TNS 0.0 hold WNS 30.6 ps, area 90577 um2, utilisation 66.2%
   cts_tree: setup WNS -239.6 TNS -11329.3 hold WNS -440.4 ps, area 90896 um2, utilisation 66.5%
   scan inputs moved: 8254
   cts: setup WNS -63.4 TNS -8506.9 hold WNS -249.8 ps, area 92543 um2, utilisation 67.7%
   cts SS: setup WNS -63.4 hold WNS -140.9 ps
   cts FF: setup WNS 130.3 hold WNS -249.8 ps
   hold_shift_before: setup WNS 7.8 TNS 0.0 hold WNS -346.2 ps, area 92543 um2, utilisation 67.7%
   [INFO RSZ-0032] Inserted 1819 hold buffers.
   hold_shift: setup WNS 7.8 TNS 0.0 hold WNS 3.8 ps, area 92675 um2, utilisation 67.8%

Setup
-----

The worst setup paths after the tree end on the crossbar's clock-gate enables
(``u_crossbar/g_source[8].u_ingress.u_tail_gate.u_icg/ENA``). The crossbar's
clock gates sit about 240 ps earlier in the tree than the ingress registers that
launch their enables, so the enable has a period less that difference. Repair
on the worst paths brought the stage from -247.1 ps to -63.4 ps and stopped
there. A fix needs the gate enables launched a cycle earlier from registered
state (RTL), or the gated branches balanced against the ingress registers in the
top's clock script; neither is done.

Hold at the tile scan ports
---------------------------

The hold misses left after the tree (-249.8 ps at FF) are the tiles' ``scan_in``
pins in func mode. Each scan port is budgeted against its partition's phase from
the phase's mean arrival at the registers. In func mode no register runs on a
scan phase, so the input counts from the ideal edge, while the tile's timing
model samples ``scan_in`` at its own ``scan_clk`` pin, 361 ps into the tree, with
53 ps of hold. The hold repair strung up to 15 buffers on each such port
(508 in all) and still missed:

.. code-block:: text

    0.0    0.0 ^ input external delay
    0.7    0.7 ^ scan_in[14] (in)
   11.3   12.1 ^ hold43693/Y (BUFx2_ASAP7_75t_R)
   ...
    0.1  172.7 ^ u_tile0/scan_in[6] (gse_tile)
  361.4  361.4   clock network delay (propagated)
   53.1  422.5   library hold time
  -249.8   slack (VIOLATED)

The scan ports carry no data in func and capture modes, where the scan phases
are stopped, so the next step is to take them out of those modes' timing with a
written reason and drop these buffers. The tile has the same pattern on its
eight ``scan_in`` ports in func mode (-363 ps before repair).

Shift-mode hold
---------------

In shift mode the top's own core and ring branches run on ``scan_clk0``; their
paths and the chain steps between the branches missed hold by up to 346 ps and
took 1,819 hold buffers.

Global route
------------

The global route of this database did not clear its overflow: the router ran
four rounds of ten congestion iterations in about 90 minutes, disabling the
non-default rules of clock nets along the way, and the run was stopped there
with no overflow figure written. This database carries 2,327 more hold buffers
than the scratch run that read 3,590 (508 of them on the tiles' scan ports and
1,819 from shift-mode hold), and the tile's own route did the same before its
chains were reordered, so the hold buffers are the first cause to look at. Not
run: detailed routing, final files and GDS.

Scan chains at the top
----------------------

On this run's clock-tree database the reordered chains pass the chain check
(``make scan-check-top`` with ``scan_chains_ordered.json``). The shift
simulation could not build its model: the query beat buffers and their output
nets carried the same names (``beat_waypoint0``), which Verilator rejects in a
netlist. The nets now take a name of their own; the top has not been run again
with that change, so the top's shift simulation is still to be seen.
