Whole sign-off of both levels
=============================

The sign-off of release 1.1, made after its ECO, is recorded in
``release_1.1.rst``. This record covers release 1.0 and the runs before it.

Locked outlines, clean checkout of ``8c19f12``
----------------------------------------------

After the re-floorplan and the planned weight tree (``runs/floorplan.rst``),
``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``8c19f12`` with an empty build folder, followed by ``make handoff`` in the
same build. It synthesized and laid out both levels, ECO stage included, ran
the whole sign-off on the tile and then the top with four jobs, and then the
project's own checks on sign-off's netlists and extraction. The sign-off took
about 80 minutes. Both levels give SIGNOFF PASS, ``runs/signoff.csv`` comes
from this run, and every hand-off view was built::

    SIGNOFF PASS age_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 530 s
            1.39 % (at most 2), 9.73 mV at u_tile7 (254.946, 172.8)
            1.449 % (at most 2), 10.1 mV at u_tile4 (31.71, 172.8)
    PASS  mutants      2 of 2 items passed, 1345 s
            100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1373 s
            note: the deck ran on 128 of the die's 638 windows; --seed draws others
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS age_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack at SS, TNS
     - +36.8 ps, 0
     - +105.6 ps, 0
   * - hold slack at SS and FF, TNS
     - +25.5 ps, +7.0 ps, 0
     - +21.8 ps, +4.8 ps, 0
   * - setup slack at FF
     - +273.1 ps
     - +248.9 ps
   * - mean clock latency at SS and FF, clock skew, port skew
     - 192 and 111 ps, 14.3 ps, 8.2 ps
     - 346 and 206 ps, 30.9 ps, 17.5 ps
   * - die and core
     - 60.048 x 69.120 um (4,150.5 um2), core 59.076 x 68.580 um
     - 286.848 x 218.160 um (62,578.8 um2), core 284.688 x 213.840 um
   * - utilization
     - 57.7 %
     - 70.6 % with macros
   * - synthesized and placed cells
     - 11,899 and 13,919
     - 10,939 and 25,941
   * - power (workload, TT)
     - 8.94 mW
     - 141.1 mW, the tiles and SRAMs included (estimate)
   * - static IR drop
     - 0.24 % (limit 1.0 %)
     - VDD 1.39 %, VSS 1.45 % (limit 2.0 %, estimate)
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
   * - DRC violations
     - 0
     - 0

The project's own checks all passed on sign-off's files. Flat timing, at SS
and then FF (slack in ps, endpoints counted once for each tile):

.. list-table::
   :header-rows: 1

   * - group
     - starts
     - endpoints
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - stall register to tile enables
     - 1
     - 16
     - +189.9
     - +247.2
     - +530.0
     - +105.3
   * - first flag
     - 1
     - 8
     - +162.7
     - +228.6
     - +528.9
     - +98.6
   * - last flag
     - 1
     - 8
     - +205.9
     - +230.5
     - +539.6
     - +101.8
   * - weight broadcast, planned tree
     - 128
     - 1,024
     - +273.7
     - +224.6
     - +522.1
     - +110.9
   * - activation feeders
     - 128
     - 128
     - +269.9
     - +164.8
     - +578.8
     - +71.6
   * - synchronized reset
     - 1
     - 16
     - +203.0
     - +254.3
     - +529.9
     - +120.5
   * - drain read enables
     - 8
     - 8
     - +291.3
     - +255.4
     - +574.9
     - +124.3
   * - drain address
     - 3
     - 1,024
     - +118.3
     - +217.8
     - +460.6
     - +100.3
   * - drain data to the top's select
     - 1,024
     - 1,024
     - +169.4
     - +90.0
     - +534.0
     - +34.4

Skew within the compute domain, flat over 27,682 registers, is 59.0 ps at SS
and 34.8 ps at FF (limit 100 ps). The eight SRAM clock pins arrive at 331.9
to 347.0 ps at SS, the top's registers at 334.3 to 365.2 ps. No cell is SLVT.
The scan shift passes through the tile's four chains and the top's forty, and
the four-state check finds 48 control outputs known after reset. The
hand-off manifest lists 22 files and marks the tree dirty, because
``--record`` had rewritten ``runs/signoff.csv`` in the checkout.

The same command on a clean checkout of ``f558e0b``, before the planned
weight tree, also gave SIGNOFF PASS at both levels, with the same tile and a
top at +76.3 ps of setup at SS, +4.2 ps of hold at FF, 140.4 mW and 46.5 ps of
flat skew.

Earlier runs
------------

The first routed layouts of the tile and the top (see the layout record) were
taken through the whole sign-off run, the tile first and then the top, one at
a time with eight cores. The tile's run was repeated with ``--record`` to
write ``runs/signoff.csv``, and the top's was made with ``--record`` at once.
The project's own checks then ran on the netlists and extraction that the
sign-off runs wrote (``make own-checks`` with the sign-off paths, as
``make signoff`` runs it).

First routed layout: verdicts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile passed every check in 6 minutes::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS age_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top passed 29 checks and failed one, in 16 minutes::

    FAIL  ir           1 of 2 items passed, 520 s
            fail drop/VSS: 2.7724 % (at most 2), 19.4 mV at u_cw_buf.u_h0_lo.u_ram (11.384, 22.944)
            note: static, with ideal supplies: VDD at the 108 points of power.sources; VSS at the 84 points of power.sources
    PASS  power        4 of 4 items passed
            note: each age_tile counts with the 9.12 mW of its own run
    SIGNOFF FAIL age_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, faults, record

First routed layout: figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, SS
     - +41.9 ps
     - +91.2 ps
   * - hold slack, SS and FF
     - +30.2 ps, +6.8 ps
     - +21.8 ps, +6.4 ps
   * - mean clock latency, SS
     - 190 ps
     - 321 ps
   * - clock skew, port skew
     - 7.6 ps, 3.8 ps
     - 22.7 ps, 16.9 ps
   * - die
     - 60.912 x 71.280 um
     - 290.304 x 222.480 um
   * - utilization
     - 56.2 %
     - 71.1 %
   * - synthesized and placed cells
     - 11,899 and 14,261
     - 10,939 and 29,417
   * - power (workload, TT)
     - 9.12 mW
     - 142.5 mW, the tiles and SRAMs included
   * - static IR drop
     - 0.30 % (limit 1.0 %)
     - 2.77 % VSS, 1.84 % VDD (limit 2.0 %)
   * - mutants caught, all and control
     - 100 %, 100 %
     - 96.7 %, 100 %
   * - coverage, lines and branches
     - 100 %, 100 %
     - 100 %, 100 %
   * - cells over all levels
     -
     - 106,081

The project's own checks all passed on these files. Flat timing, at SS and
then FF (slack in ps):

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - stall register to tile enables
     - 16
     - +180.4
     - +212.4
     - +519.1
     - +93.0
   * - weight feeders to tiles
     - 1,024
     - +128.9
     - +194.5
     - +480.4
     - +85.2
   * - activation feeders to tiles
     - 128
     - +277.4
     - +197.4
     - +580.8
     - +82.4

Skew within the compute domain, flat over the top's 4,978 registers and the
eight tiles' 2,838 each, is 34.9 ps at SS and 24.2 ps at FF (limit 100 ps).
No cell is SLVT. The scan shift passes through the tile's four chains and the
top's forty, and no control output is unknown after reset.

Static IR drop at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's run loads each tile with the power of the tile's own run, as the
second review of the plan asked, and each SRAM with 4 mW. The worst VSS
nodes are the west SRAM pair (19.4 mV) and the tiles' VSS pins near the north
edge of the lower row (u_tile0 17.5 mV, u_tile3 14.8 mV). VDD reaches
12.9 mV (1.84 %) at the same tile pins. The VSS bumps start 46 um from the
west edge while the VDD bumps start at 19 um, so the west SRAM pair has no
VSS bump near it, and VSS has 84 feed points against 108 for VDD. The miss
stands in ``signoff/pending`` while the grid and the bump plan are reworked.

Rebuild from a clean checkout of a653de3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bump plan was then moved to a 25 um checkerboard from (20, 12) um, VDD
and VSS on alternate squares, so that every region of the die has a pad of
each rail within about 18 um, and the M7 straps that join M6 to the M8 mesh
went from a 10.8 um to a 5.4 um pitch for each net. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of ``a653de3`` then rebuilt both
levels to GDS and ran the whole sign-off on the tile and the top, followed by
the project's own checks. Both levels give SIGNOFF PASS::

    SIGNOFF PASS age_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    PASS  ir           2 of 2 items passed, 264 s
    SIGNOFF PASS age_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - top figure
     - first runs (``c63d9ac``)
     - rebuild (``a653de3``)
   * - VSS drop
     - 2.77 % (19.4 mV)
     - 1.28 % (9.0 mV)
   * - VDD drop
     - 1.84 % (12.9 mV)
     - 1.23 % (8.6 mV)
   * - feed points VDD / VSS
     - 108 / 84
     - 231 / 213
   * - setup at SS
     - +91.2 ps
     - +72.3 ps
   * - hold at SS / FF
     - +21.8 / +6.4 ps
     - +29.6 / +8.6 ps
   * - clock latency at SS, skew, port skew
     - 321, 22.7, 16.9 ps
     - 313, 30.7, 25.5 ps
   * - power (typical)
     - 142.5 mW
     - 142.0 mW
   * - standard-cell area
     - 4,166 um2
     - 3,998 um2

The tile's figures are those of the first run. The top's layout moved with
the denser M7 straps, which took routing tracks on M7, and its setup slack fell
by 19 ps while staying well inside the period.

Flat timing on the rebuild's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - stall register
     - +167.1
     - +207.0
     - +515.1
     - +89.7
   * - weight feeders
     - +105.9
     - +176.1
     - +491.2
     - +83.3
   * - activation feeders
     - +313.0
     - +172.7
     - +598.2
     - +72.4

Skew within the compute domain, flat, is 39.1 ps at SS and 27.9 ps at FF. No
cell is SLVT, the scan shift passes through 4 tile chains and 40 top chains,
and no control output is unknown after reset.

Not checked here
----------------

Figures through the SRAMs rest on their typical-only timing view and power
and IR drop on their estimated 4 mW each, so those are estimates.
