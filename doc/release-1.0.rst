Release 1.0
===========

Release 1.0 hands lakeshore-gse, one search cluster's graph search engine (eight ``gse_tile``
blocks and the top ``lakeshore_gse``, ASAP7 at 1.2 GHz), to chip integration. This note is a
draft until the release run. Every field marked *release run* is filled from that run and from
nothing else, and until then no statement here means that the design is signed off. The
boundary of the cluster is described in the integration notes.

Release run
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout. It builds both
levels to GDS, runs sign-off on each level with the functional load and then the shift load,
then the project's own checks and their bad-input cases. With ``--release`` sign-off plants the
release faults too, and nothing may be open.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - *release run*
   * - started, ended
     - *release run*
   * - ``gse_tile``, functional load
     - *release run* (verdict and checks passed)
   * - ``gse_tile``, shift load
     - *release run*
   * - ``lakeshore_gse``, functional load
     - *release run*
   * - ``lakeshore_gse``, shift load
     - *release run*
   * - project checks (scan chains, shift simulation, four-state reset, flat timing, clock
       report, SLVT share, latency, floorplan rules) and their bad-input cases
     - *release run*
   * - release faults, caught of planted
     - *release run*

Release faults
~~~~~~~~~~~~~~

Each is planted only with ``--release``, in a copy of the project and its build. It must fail
the named project check and pass without the fault. The demonstrations by hand are in the run
record *Release faults of the project's scan and timing checks*.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - shown by hand
   * - the chain stitching loses its lockup latches
     - scan chains, on the tile's placement
     - fails with the fault and passes without it
   * - the clock gates' test enable tied low
     - scan shift simulation, on the tile's placement
     - fails with the fault and passes without it
   * - tile 1's scan ports constrained against ``scan_clk0``
     - flat timing in shift mode
     - fails with the fault in a run without parasitics; the pass waits for a routed cluster
       whose flat timing passes
   * - the shift mode's D-pin false path widened to SI pins
     - flat timing in shift mode
     - the same

Closed
------

- Specification, interface, design review (R1 to R18) and integration notes.
- RTL of both levels at full size, frozen at commit 5007c6d, with clock gates, clock
  multiplexers and synchronisers behind wrappers.
- The Python reference model and the two Murphi models.
- Self-checking benches of both levels, 12 runs each, with mutants and coverage in CI.
- Constraints for ``func``, ``shift`` and ``capture`` at both levels.
- The flow from synthesis to GDS and the hand-off views, at both levels.
- The tile: SIGNOFF PASS with both loads on the 2026-12-23 build (28 checks each, sign-off
  at commit 05cc461, runs/signoff.csv), with its small hand-off views committed under
  ``views/gse_tile`` and held to the build by sign-off's rebuilt check. The release run judges
  it again. Its hold at FF is +6.5 ps in every mode, over the 5 ps that flat timing needs.
- The project's own checks, each seen to fail on a bad input.

Open
----

At the time of writing, each of these stands in the pending list or in the project's README
with its figure. The release run either closes it or keeps it with its best figure and cause.

- The top is not signed off. Its last whole sign-off run, with the shift load, ended SIGNOFF
  OPEN: routing (321 violations at the router's cap), the LVS trace (4 shorts), slack (setup
  -491.7 ps at SS), clocks (port registers up to 137.4 ps from the mean arrival), electrical
  (240 pins over the slew limit), the drop (VSS 13.42% with the shift load, 19.94% with the
  functional one) and levels. The changes made for them since (shift-mode data paths false, the
  top's rows further from the tiles, a denser grid in the south strip) have not been through a
  whole top build.
- Flat timing of the cluster and the clock report fail on the recorded figures, shift-mode hold
  of the cluster among them (-175.9 ps at FF). Shift-mode hold and the shift-load drop are the
  two shift figures that hand-off needs.
- The rate of walk steps dropped under back-pressure in the sustained workload has no recorded
  figure (integration notes, section Walk steps dropped under back-pressure).
- Four mutants of other draws survive.

Hand-off manifest
-----------------

``make handoff`` gathers, for each level, the GDS, the abstract, the Liberty model of each corner,
the netlist, the SPEF and one SDC a mode and corner, each written as sign-off reads that mode
at that corner, so that every port delay names sign-off's own reference register (``make
handoff-sdc-check`` compares the port slacks), and writes from the final database the scan chain
table, the feed map with its picture and, for the tile, the spine pin order. Its last step is
the folder's manifest (``manifest.csv``). The drop reports of both loads come from ``make
ir-report`` after the sign-off runs, one a level, load and rail, and are not in that folder.

.. list-table::
   :header-rows: 1

   * - item
     - ``gse_tile``
     - ``lakeshore_gse``
   * - GDS
     - *release run*
     - *release run*
   * - abstract (LEF)
     - *release run*
     - *release run*
   * - Liberty, SS, TT and FF
     - *release run*
     - *release run*
   * - scan-inserted netlist
     - *release run*
     - *release run*
   * - SPEF
     - *release run*
     - *release run*
   * - SDC, ``func``, ``capture`` and ``shift``, each at SS, FF and TT
     - *release run*
     - *release run*
   * - spine pin order
     - *release run*
     -
   * - scan chain table
     - *release run*
     - *release run*
   * - feed map and its picture
     - *release run*
     - *release run*
   * - drop reports, functional and shift loads
     - *release run*
     - *release run*

Each row gets its file name, size and SHA-256 from the manifest of the release run's hand-off
folder, and the drop reports theirs from the release run's report folder.
