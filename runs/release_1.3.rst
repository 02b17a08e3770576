Release 1.3: tile power and area at their causes
================================================

Release 1.3 brings the tile within its two release goals, power under the
workload and cell area with the spare cells, and so both levels back to
SIGNOFF PASS. It works from the measurement of the release 1.2 tile in
``runs/tile_causes_1.2.rst``. The outlines, pins and testbench are those of
release 1.2. The figures below come from ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of ``7c84d34`` (its sign-off
reports, the own checks that ``make signoff`` runs, ``make tile-causes`` on
its tile and ``make handoff`` in the same build). The release 1.2 figures
come from the recorded sign-off of ``d42c760``.

Verdicts
--------

::

    SIGNOFF PASS age_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS age_top: 31 passed; not applicable: frozen, antenna, record

``make signoff`` exited 0. The project's own checks passed on the same run:
flat timing in all nine groups at SS and FF, skew 46.6 ps at SS and 34.5 ps
at FF, Vt mix (no SLVT), the routed floorplan and pin order, scan shift
through all 40 chains, 48 control outputs known after reset, both abstracts
equal to release 1.1's in outline and every signal pin shape, 5,147 cells
added by layout at the top, and the power breakdown of both levels.

A first run of the same kind on ``45dffe6`` gave SIGNOFF PASS for the tile,
with the same tile, and SIGNOFF FAIL for the top on one item of the
electrical check::

    fail slew/func/SS: 139 pins over; worst u_ccw_stop.g_slot[0].data_q[90]$_DFF_P_/SE 0.3251 ns (at most 0.32)

Each mode holds ``scan_en`` constant, so the layout's repairs saw no slew on
its tree (0 misses with the modes' case analysis, 139 with ``scan_en`` free,
the same pins). The ECO stage now checks the tree with ``scan_en`` free and
repairs what misses. The top took two buffers and one resize, its worst SE
slew fell to 285 ps, and the tile's routed DEF stayed byte-equal.

Causes and fixes
----------------

The release 1.2 tile drew 8.919 mW. Its layout had added 2,214 cells
(202.7 um2, 2.12 mW with the clock tree), and the clock network with the
registers' clock pins drew 2.97 mW. Each candidate cause was measured and
then confirmed or rejected by a routed tile and the sign-off power check on
it (table below).

*Scan order (confirmed).* All 496 scan-hop hold cells of 1.2 stood on hops
from one clock gate's branch to another, and only one was needed at
sign-off. Each tile chain now takes its flops one clock net at a time. On the
1.3 RTL the hold cells fell from 667 with chains by position to 289, and the
cell area by 27.2 um2. Three scan-hop hold cells remain, on 20 crossing hops
out of 2,834, so no reordering after the tree was needed.

*Functional hold (rejected).* No hold cell of 1.2 stood on a functional path
between registers; the worst D-pin hold slack at FF was 26 to 40 ps. The hold
cells that remain are on the port inputs, because the input registers are
clocked 14 ps (SS) after the data that the minimum budget of 20 ps gives. A
delay cell there takes the place of two or three buffers: with HB cells the
tile came out 4.2 um2 and 0.06 mW lower.

*Operand fan-out (confirmed, no fix kept).* The operand registers' layout
cells drew 0.28 to 0.41 mW. Copies of the activation register beside groups
of four or eight outputs gave 9.35 and 9.30 mW against 8.92 mW for the same
flow, with 60 to 64 um2 more area.

*Multiplier structure (rejected).* Radix-4 Booth multipliers, with the
activation recoded once per token and proved equal to a signed product,
gave 9.08 to 9.64 mW and 2,405 to 2,570 um2 with the 1.2 layout settings. The
best, Booth digits registered in the operand stage with eight-wide activation
copies, gave 8.92 to 9.01 mW over three seeds against 8.92 to 9.13 mW for
the plain tile, within the seeds' spread, for 23 to 55 um2 more area, which
the area goal does not leave. Synthesis flattens the tile and already shares
each activation's recoding among the 16 multipliers of its token (14.1 um2 a
multiplier against 14.85 um2 for the best hand-written one), and registering
the digits moved about 0.35 mW from the multipliers into the digit registers
and their buffers.

*Clock tree and registers (confirmed, fixed).* The accumulators were
clocked in 93 % of the cycles, and their branch drew 1.76 mW in buffers and
clock pins. The high 16 bits of a running sum change only where the carry
out of the low half differs from the product's sign, 5.9 % of the workload's
rows. Each MAC now keeps its high half behind its own clock gate. The tile
fell from 8.969 to 8.223 mW with the other 1.3 settings (registers 3.34 to
2.77 mW, clock tree 1.03 to 0.93 mW) for 9.3 um2 more. Three other forms were
rejected: the high half chosen from a precomputed increment and decrement
(2,117 um2 synthesized, 2,499 um2 routed), the high gate behind the
accumulator gate (setup -43.9 ps after the tree, 2,390 um2) and a separate
adder for the low half's carry (2,353 um2).

*Layout settings.* Setup repair keeps the synthesized logic (no pin swaps or
rebuilt cones): 20.0 um2 and 0.09 mW less. Setup is repaired to the clock
with no margin of its own: 11.1 um2 and 0.10 mW less, and 1 ps more slack
after routing. Port buffers are ``BUFx2`` in place of ``BUFx4f``: 20 um2 and
0.13 mW less, and 62 fewer hold cells.

Trials
------

Each line is a routed tile, its power from ``signoff run
signoff/age_tile.toml --only power`` and its cell area without fill and
taps. Unless named, the RTL is the 1.3 tile and the settings are those of
1.3 with one change undone.

.. list-table::
   :header-rows: 1

   * - tile
     - setup SS after routing
     - cell area
     - hold cells
     - power
   * - release 1.2 (sign-off of ``d42c760``)
     - +36.8 ps
     - 2,329.9 um2
     - 785
     - 8.919 mW
   * - 1.2 RTL, 1.3 settings
     - +27.3 ps
     - 2,289.5 um2
     - 314
     - 8.969 mW
   * - chains by position
     - +16.5 ps
     - 2,326.0 um2
     - 667
     - 8.189 mW
   * - pin swaps and rebuilt cones allowed
     - +26.6 ps
     - 2,318.8 um2
     - 343
     - 8.311 mW
   * - setup margin 10 ps
     - +18.5 ps
     - 2,309.9 um2
     - 303
     - 8.323 mW
   * - buffers alone for hold
     - +19.5 ps
     - 2,298.8 um2
     - 289
     - 8.223 mW
   * - release 1.3 (sign-off of ``7c84d34``)
     - +25.6 ps
     - 2,294.7 um2
     - 336
     - 8.162 mW

The trials vary by up to 2 % in area between settings that should be
neutral, because the repairs take different turns. Every figure is one
deterministic run, and the layout of 1.3 was repeated byte for byte by the
two clean-checkout runs.

Goals
-----

.. list-table::
   :header-rows: 1

   * - goal of the release
     - release 1.2
     - release 1.3
     - result
   * - tile power under the workload (TT), at most 8.50 mW
     - 8.919 mW
     - 8.162 mW
     - met (sign-off goal)
   * - tile cell area with spares, at most 2,315.0 um2
     - 2,329.9 um2
     - 2,294.7 um2
     - met (sign-off goal)
   * - tile utilization routed without fill, 58 +- 1 %
     - 58.1 %
     - 57.2 %
     - met (routed floorplan check)
   * - the top's own power, at most 32.0 mW
     - 23.4 mW
     - 23.1 mW (estimate)
     - met (sign-off goal)
   * - top cell area, at most 3,500 um2
     - 3,137.2 um2
     - 3,094.2 um2
     - met (sign-off goal)
   * - top cells added by layout, at most 9,000
     - 5,764
     - 5,147
     - met (``make repair-buffers``)

Outline and pins
----------------

The routed tile fills 57.2 % of its release 1.1 outline, not below 57 %, so
the outline stays. ``make pin-compare`` finds both outlines and all 290 tile
and 1,013 top signal pin shapes equal to release 1.1's hand-off abstracts,
and the tile LEF is byte-equal to release 1.2's.

Clock-gate mutants
------------------

The four mutants of the release 1.2 gates that no run saw (an SRAM gate open
in every cycle, a drain row gate without its row or valid term, ``row_q``
loaded in every cycle) fail all twelve runs of the top bench on RTL
assertions, and pass them with assertions off (``make gate-selftest``,
``doc/verification.rst``). The new high-half gate has its own assertion,
``high_clocked_on_change``, which stops the workload run at 338 ns on the
gate opened in every row, on its first-row term stuck at 1 and on its carry
term stuck at 1.

Sign-off draws its mutants from the RTL without assertions. Its draw for the
1.3 tile left six survivors, all of these three kinds (numbers 15, 18, 26,
94, 99 and 106 of ``mutants.csv``), which change no port, and its proof from
a start of zeros did not show them equivalent. The tile's mutant figures are
90 % overall and 85 % in control against bars of 85 % and 70 %, so the check
passes. The top's draw caught 30 of 30 and 20 of 20.

Before and after
----------------

.. list-table:: tile
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup SS, FF
     - +36.8, +272.9 ps
     - +25.6, +260.3 ps
   * - hold SS, FF
     - +26.0, +6.9 ps
     - +42.5, +13.8 ps
   * - power (TT, workload)
     - 8.919 mW
     - 8.162 mW
   * - clock network, registers, logic, layout-added
     - 1.025, 3.340, 3.450, 1.104 mW
     - 0.929, 2.770, 3.279, 1.184 mW
   * - operand registers, multipliers, accumulators, shadow, clock tree
     - 0.834, 3.745, 3.174, 0.126, 1.025 mW
     - 0.817, 3.699, 2.583, 0.119, 0.929 mW
   * - registers' clock pins
     - 1.946 mW
     - 1.393 mW
   * - cell area, utilization
     - 2,329.9 um2, 58.1 %
     - 2,294.7 um2, 57.2 %
   * - synthesized, placed cells
     - 11,899, 14,063
     - 12,204, 13,987
   * - added by layout: rebuffering, hold, clock tree, port buffers, sizing,
       slew
     - 1,036, 785, 164, 156, 71, 2
     - 1,122, 336, 182, 156, 0, 2
   * - hold cells: scan hops, from ports, other
     - 496, 289, 0
     - 3, 332, 1
   * - spare cells (with ties)
     - 126 (144)
     - 126 (144)
   * - clock gates
     - 5
     - 37
   * - wire length
     - 69,101 um
     - 72,091 um
   * - clock latency, skew inside the tile (SS)
     - 191.6, 14.3 ps
     - 196.6, 7.2 ps

.. list-table:: top
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup SS, FF
     - +96.7, +254.0 ps
     - +104.3, +252.3 ps
   * - hold SS, FF
     - +26.3, +5.1 ps
     - +22.9, +4.6 ps
   * - total power (tiles as their own run, SRAMs 4 mW each added)
     - 126.7 mW (estimate)
     - 120.4 mW (estimate)
   * - own share (limit 32.0 mW)
     - 23.4 mW
     - 23.1 mW
   * - cell area
     - 3,137.2 um2
     - 3,094.2 um2
   * - synthesized, placed cells
     - 11,237, 17,071
     - 11,237, 16,444
   * - added by layout
     - 5,764
     - 5,147
   * - spare cells (with ties)
     - 119 (133)
     - 119 (133)
   * - wire length
     - 366,260 um
     - 358,913 um
   * - static IR drop, worst rail
     - 1.446 %
     - 1.323 %
   * - skew, flat, SS and FF
     - 57.4, 33.1 ps
     - 46.6, 34.5 ps
   * - port skew
     - 20.1 ps
     - 20.7 ps
   * - flat groups, worst setup SS, worst hold FF
     - +141.1 ps (address), +13.6 ps (drain)
     - +188.5 ps (address), +20.3 ps (drain)

Hand-off
--------

``make handoff`` collected 22 files into ``build/handoff/``, listed with
their sizes and SHA-256 in ``runs/release_1.3/MANIFEST.tsv``. The manifest
marks the tree dirty, because the recorded run had just rewritten
``runs/signoff.csv``.

Not done or not checked
-----------------------

* The six tile survivors above have no test that sign-off's draw can see,
  since the testbench is locked and the assertions are not simulated there.
* The Booth and copy trials were laid out with the release 1.2 settings, not
  with those of 1.3, and their RTL is not kept in the repository.
* Crosstalk is not analysed, the DRC deck covers sampled windows, and every
  figure through an SRAM is an estimate, as in release 1.2.
