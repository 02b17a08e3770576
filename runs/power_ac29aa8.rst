Power and layout-added cells of release 1.1
===========================================

This record measures release 1.1 as signed off on a clean checkout of
``ac29aa8`` (the second sign-off run of that release), before any change of
release 1.2. The figures come from that run's sign-off output: the power
check's per-instance table under the workload at TT, the gate-level activity
that it used, and the routed netlists, read by ``make power-breakdown`` and
``make repair-buffers`` (``scripts/power_breakdown.py``,
``scripts/repair_buffers.py``, ``scripts/repair_paths.tcl``). The release
1.1 top is release 1.0's layout with the ECO's cells, so the top was read with
both synthesized netlists.

Power by class
--------------

.. list-table:: power under the workload at TT, mW
   :header-rows: 1

   * - class
     - tile cells
     - tile
     - top cells
     - top
   * - clock network (tree buffers, SRAM clock buffers, clock gates)
     - 169
     - 1.025
     - 546
     - 1.898
   * - registers
     - 2,838
     - 3.340
     - 5,057
     - 3.289
   * - combinational logic from synthesis
     - 8,862
     - 3.450
     - 5,663
     - 0.645
   * - repeaters and buffers added by layout
     - 2,050
     - 1.103
     - 14,754
     - 6.416
   * - SRAM macros (their Liberty power)
     -
     -
     - 8
     - 25.343
   * - total (leakage 0.007 and 1.039 mW within)
     -
     - 8.918
     -
     - 37.591

The top's own share is its total, 140.936 mW, less eight times the tile's
8.918 mW and the 32 mW that the configuration counts for the eight SRAMs:
37.591 mW. That equals the sum of the top's own instances, in which the SRAMs'
Liberty view adds 25.343 mW. Of those, 24.099 mW is the clock pin's internal
power: the view charges 1.345 pJ on every edge of the SRAM clock, and the
SRAMs were clocked in every cycle while their chip enable was high only
46.6 % of the time. The top's standard cells draw 12.248 mW, of which the
planned weight broadcast tree takes 2.644 mW and the other layout-added
repeaters 3.772 mW.

Power by unit
-------------

Synthesized logic is counted with the unit of the first registers, SRAM or
ports that its output reaches, and a chain of layout-added buffers with the
unit of its driver.

.. list-table:: top, mW
   :header-rows: 1

   * - unit
     - cells
     - clock
     - registers
     - logic
     - added
     - SRAM
     - total
   * - ring stops
     - 6,901
     - 0.471
     - 1.000
     - 0.128
     - 0.750
     -
     - 2.352
   * - shard buffers and SRAM interface
     - 3,717
     - 0.291
     - 0.067
     - 0.142
     - 1.385
     - 24.311
     - 27.229
   * - feeders and weight broadcast
     - 6,085
     - 0.722
     - 1.919
     - 0.356
     - 4.185
     -
     - 7.184
   * - drain
     - 6,534
     - 0.121
     - 0.087
     - 0.010
     - 0.040
     -
     - 0.261
   * - sequencer
     - 697
     - 0.172
     - 0.111
     - 0.004
     - 0.004
     -
     - 0.291
   * - register ring
     - 438
     - 0.012
     - 0.015
     -
     -
     -
     - 0.028
   * - other (resets, inject skid)
     - 1,664
     - 0.106
     - 0.089
     - 0.004
     - 0.047
     -
     - 0.246

.. list-table:: tile, mW
   :header-rows: 1

   * - unit
     - cells
     - registers
     - logic
     - added
     - total
   * - operand registers
     - 710
     - 0.365
     -
     - 0.469
     - 0.834
   * - multipliers (product registers and the logic into them)
     - 5,050
     - 1.241
     - 1.951
     - 0.550
     - 3.745
   * - accumulator bank (accumulators and the adders into them)
     - 5,599
     - 1.612
     - 1.487
     - 0.072
     - 3.174
   * - shadow bank
     - 1,513
     - 0.118
     - 0.001
     - 0.006
     - 0.126
   * - drain register
     - 873
     - 0.002
     - 0.007
     - 0.005
     - 0.015
   * - clock tree
     - 169
     -
     -
     -
     - 1.025

The adders feed both the accumulator and the shadow bank and are counted
with the accumulator bank (4,452 cells, 1.510 mW).

Clock gating
------------

Each register group's clocked share of the compute clock's edges, and the
mean change of its outputs per clocked edge (0.5 for new random data on every
clocked edge), come from the activity at the registers' clock and output pins.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - clocked
     - change
   * - ring-stop slots (``g_slot[*].data_q``, each direction)
     - 1,024 + 1,024
     - 0.044, 0.058
     - 0.50
   * - ring-stop in and out registers
     - 4 x 128
     - 0.35 to 0.47
     - 0.50
   * - feeder stages, weight skid and hold registers
     - 896
     - 0.933
     - 0.50
   * - inject skid
     - 384
     - 0.06 to 0.12
     - 0.50
   * - drain select and result registers
     - 256
     - 0.029
     - 0.49
   * - drain FIFO entries
     - 512
     - 0 (never written under ``res_ready`` high)
     -
   * - small ungated groups (counters, credits, flags, synchronizers)
     - 275
     - 1.0
     - under 0.12
   * - tile operand, product and accumulator registers
     - 1,680
     - 0.933
     - 0.50
   * - tile shadow bank, drain register
     - 1,152
     - 0.0005, 0.004
     - 0.50

Every wide group is already gated, and each takes new data on nearly every
edge it gets. The 275 ungated registers draw about 0.29 mW together, most of
it in counters that change on a fraction of their edges, and gating them would
cost gates and enable logic of the same order. The SRAMs were the one large
load clocked without new work.

Layout-added cells
------------------

.. list-table:: top, from the routed netlist against the synthesized ones
   :header-rows: 1

   * - cause
     - cells
     - wire, um (total, mean)
     - worst, median setup slack at SS, ps
   * - rebuffering (placement and setup)
     - 7,208
     - 164,825, 22.9
     - 105.7, 286.2
   * - slew, load and wire length
     - 3,350
     - 60,524, 18.1
     - 105.7, 305.5
   * - hold
     - 2,274
     - 1,783, 0.8
     - 132.8, 291.0
   * - planned weight tree
     - 1,152
     - 59,849, 52.0
     - 272.5, 361.4
   * - port buffers
     - 521
     - 6,231, 12.0
     - 132.8, 285.3
   * - clock tree
     - 510
     - 14,878, 29.2
     - 105.7, 361.7
   * - sizing and remapping
     - 245
     - 1,678, 6.8
     - 107.7, 162.5
   * - all
     - 15,260
     -
     -

By where their chains start and end, the largest groups at the top were hold
on port inputs (1,616), buffers on nets from the tiles (1,491 by rebuffering
and 1,359 for slew, most of them the drain data), rebuffering from registers
(1,203), the weight tree (1,152) and write data into the SRAMs (1,109 and
149). The median slack at the cells was near 300 ps for every group but
sizing, so timing did not make most of them. The tile's layout added 2,214
cells: 1,036 by rebuffering (worst slack 36.9 ps), 785 for hold, 164 in the
clock tree, 156 port buffers and 71 by sizing.

Findings
--------

* The SRAM clock is the largest share of the top's own power, and an SRAM
  clock gated by its chip enable removes most of it.
* The layout tool's route log of the same flow on the release 1.1 netlist
  shows why slack did not make the top's repeaters: its repairs buffered
  4,205 nets into or over the tiles for sharper edges against noise from
  neighbours, a cure that no limit of the design asks for.
* Hold at the port inputs comes from the band's registers being clocked
  later than the mean arrival that the port budgets count from. Right after
  the clock tree of the same flow, before any repair, an input register's
  clock arrived at 370.5 ps at SS against the mean of 317.5 ps, so with 8 ps
  of uncertainty and 11 ps of hold time each input needed about 45 ps more
  data delay (about 30 ps at FF). The tree's repairs bring the port registers
  within sign-off's 30 ps of the mean (17.5 ps in the signed-off run), and
  the rest is mended with cells.
* The tile's power is in its multipliers and accumulators (6.9 of
  8.9 mW), which are clocked and change on nearly every edge.
