Causes of the tile's layout cells and power, release 1.2
========================================================

The tile ``age_tile`` of release 1.2 draws 8.919 mW at TT under the workload,
and its layout added 2,214 cells to the synthesized netlist, besides its 144
spare cells. This record measures where those cells, the hold cells among
them, the clock power and the multipliers' power come from. The figures come from the sign-off of a
clean checkout of ``d42c760``, the run of the release record, whose routed DEF
and power table are byte-equal to those of the repeat run on ``bcf6f98``. They
were made by ``make -j 4 tile-causes`` on that run's sign-off output, its
synthesized netlist and its layout folder (``scripts/tile_paths.tcl``,
``scripts/tile_clock_power.tcl``, ``scripts/tile_causes.py``).

Method
------

The routed tile is timed with its extracted parasitics in both modes at SS and
FF, loaded as sign-off loads it: the signed-off DEF, the constraints of the
mode with the tree taken as built, propagated clocks, and sign-off's copies of
the sequential libraries, whose clock gate arc has no ``when`` condition. With
the stock libraries the shift mode's case analysis on ``scan_en`` leaves every
gated register unclocked. The four runs give sign-off's worst slacks to the
last digit.

.. list-table:: worst slack, ps
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - 36.8
     - 26.0
     - 272.9
     - 6.9
   * - ``shift``
     - 7,069.0
     - 18.8
     - 7,249.9
     - 6.9

For each hold cell the worst hold path through its output is found in each
mode and corner. The same search is then repeated with the delay of every hold
cell set to zero, so that the cells act as ideal wires and the wires stay. The
result is the path's bare slack, and a mode needs the cell where its bare
slack is negative at SS or FF. For a single cell on a scan hop the bare slack
equals the slack less the cell's own delay to within 0.01 ps.

The power of the registers' clock pins is separated by running the timer's
power analysis again on the same layout, TT parasitics, port loads and
activity. That run gives every instance the same power as sign-off's table. It is then repeated with the toggle rate of every register pin
except ``CLK`` set to zero, each pin keeping its duty, so that the conditions
of the Liberty's power tables weigh the same. A register's internal power in
that run is the internal power of its clock pin.

Layout-added cells
------------------

.. list-table:: by cause, area from the cells' LEF sizes, power at TT
   :header-rows: 1

   * - cause
     - cells
     - area, um2
     - power, mW
     - first in the tree stage
     - first after global routing
   * - rebuffering (placement and setup)
     - 1,036
     - 90.09
     - 0.778
     - 1,036
     - 0
   * - hold
     - 785
     - 60.32
     - 0.120
     - 430
     - 355
   * - clock tree
     - 164
     - 26.80
     - 1.017
     - 164
     - 0
   * - port buffers
     - 156
     - 18.20
     - 0.176
     - 156
     - 0
   * - sizing and remapping
     - 71
     - 7.13
     - 0.026
     - 0
     - 71
   * - slew, load and wire
     - 2
     - 0.16
     - 0.004
     - 2
     - 0
   * - all
     - 2,214
     - 202.69
     - 2.120
     - 1,788
     - 426

Without the clock tree the added cells draw 1.104 mW. The cell areas sum to
the 2,329.85 um2 of sign-off's report.

Hold cells
----------

Every hold cell is a ``BUFx2`` (679) or ``BUFx4`` (106) buffer on a scan hop or
on a path from a port. None sits on a functional path between registers.

.. list-table:: by path class and the mode that needs them
   :header-rows: 1

   * - class
     - cells
     - area, um2
     - power, mW
     - both modes
     - ``func`` alone
     - ``shift`` alone
     - neither, bare slack under 5 ps
     - neither, 5 ps or more
     - on no timed path
   * - scan hop (``QN`` to the next ``SI``)
     - 496
     - 36.16
     - 0.009
     - 1
     - 0
     - 0
     - 125
     - 370
     - 0
   * - register to register in a MAC (accumulator low bits, product into the adder, first-row mux)
     - 0
     -
     -
     -
     -
     -
     -
     -
     -
   * - into the shadow bank
     - 0
     -
     -
     -
     -
     -
     -
     -
     -
   * - from ports
     - 289
     - 24.16
     - 0.112
     - 223
     - 0
     - 63
     - 0
     - 0
     - 3
   * - all
     - 785
     - 60.32
     - 0.120
     - 224
     - 0
     - 63
     - 125
     - 370
     - 3

The 5 ps are the hold margin that the layout repairs to inside the tile. The
three cells on no timed path form a chain on ``scan_en``, which both modes
hold constant. Taken one at a time, 556 cells have a slack larger than their
own delay in every mode and corner (495 on scan hops, 61 from ports, where
135 of the 151 inputs have two cells).

.. list-table:: clock arrival at the ends, ps, mean and range (``func`` runs)
   :header-rows: 1

   * - class
     - launch
     - capture
     - cells
     - launch SS
     - capture SS
     - launch FF
     - capture FF
     - worst bare slack SS, FF
   * - scan hop
     - ``g_shadow.u_shadow_gate``
     - ``u_accum_gate``
     - 415
     - 171.6 (169.0 to 173.5)
     - 207.9 (205.1 to 211.4)
     - 100.5 (98.0 to 102.2)
     - 120.4 (117.4 to 122.7)
     - 24.5, 0.6
   * - scan hop
     - ``g_shadow.u_shadow_gate``
     - ``u_product_gate``
     - 25
     - 172.0 (170.3 to 173.1)
     - 214.7 (213.0 to 216.4)
     - 100.8 (99.0 to 102.1)
     - 123.3 (121.7 to 125.1)
     - 20.6, -0.4
   * - scan hop
     - ``u_accum_gate``
     - ``g_shadow.u_shadow_gate``
     - 19
     - 173.1 (171.7 to 175.2)
     - 207.1 (206.3 to 207.9)
     - 101.5 (99.9 to 102.7)
     - 118.9 (117.7 to 119.9)
     - 30.1, 6.0
   * - scan hop
     - ``u_accum_gate``
     - ``u_product_gate``
     - 18
     - 173.3 (170.8 to 175.9)
     - 214.3 (213.3 to 215.6)
     - 101.7 (99.0 to 103.6)
     - 123.2 (121.6 to 124.8)
     - 21.5, 1.2
   * - scan hop
     - six other pairs of gates
     -
     - 19
     - 170.2 to 178.9
     - 206.5 to 218.5
     - 98.2 to 103.8
     - 118.8 to 124.8
     - 24.1, 1.8
   * - from ports
     - ``feed_wgt``
     - ``u_input_gate``
     - 242
     - 195.2
     - 217.6 (215.8 to 218.7)
     - 122.2
     - 123.3 (120.7 to 124.5)
     - -28.8, -21.3
   * - from ports
     - ``feed_act``
     - ``u_input_gate``
     - 32
     - 195.2
     - 217.8 (216.3 to 218.5)
     - 122.2
     - 122.7 (121.2 to 123.6)
     - -25.1, -18.0
   * - from ports
     - ``feed_first``, ``feed_last``
     - ``u_input_gate``
     - 4
     - 195.2
     - 217.2 to 217.4
     - 122.2
     - 124.0 to 124.2
     - -29.0, -19.9
   * - from ports
     - ``scan_in``
     - ``u_input_gate``, ``u_drain_gate``, ``u_accum_gate``
     - 7
     - 175.2
     - 207.0 to 217.4
     - 102.2
     - 119.2 to 124.2
     - -30.8, -22.9
   * - from ports
     - ``rst_n``
     - free clock
     - 1
     - 195.2
     - 204.4
     - 122.2
     - 118.6
     - 10.7, -1.5
   * - from ports
     - ``scan_en``
     - ``u_input_gate``
     - 3
     - untimed
     - 217.5
     - untimed
     - 124.5
     - untimed

Launch is the early clock arrival at the launching register. At a port it is
the data arrival, which is the mean register clock arrival (175.2 ps at SS,
102.2 ps at FF) plus the minimum input delay of 20 ps in ``func`` and none in
``shift``. Capture is the late clock arrival at the capturing register.

Scan hops
---------

The four chains make 2,834 hops between registers. 1,478 of them cross from
one clock gate's branch to another's, and all 496 scan hop hold cells sit on
those. Both modes time the scan inputs alike, because the Liberty's hold check
on ``SI`` has a variant without a condition on ``SE``. Their slacks in the
``func`` and ``shift`` runs are equal.

.. list-table:: hops by the gates at their ends, skew as late capture less early launch, ps
   :header-rows: 1

   * - launch
     - capture
     - hops
     - with hold cells
     - mean skew SS, FF
     - worst ``SI`` slack FF, with cells and bare
   * - ``u_accum_gate``
     - ``g_shadow.u_shadow_gate``
     - 572
     - 19
     - 32.4, 15.5
     - 6.9, 6.0
   * - ``g_shadow.u_shadow_gate``
     - ``u_accum_gate``
     - 566
     - 415
     - 36.0, 19.5
     - 8.4, 0.6
   * - ``g_shadow.u_shadow_gate``
     - ``u_product_gate``
     - 32
     - 25
     - 42.3, 22.1
     - 8.6, -0.4
   * - ``u_accum_gate``
     - ``u_product_gate``
     - 40
     - 18
     - 40.4, 20.7
     - 7.2, 1.2
   * - other crossings (18 pairs)
     -
     - 268
     - 19
     - 26.9 to 45.1, 13.8 to 22.2
     - 8.4, 1.8
   * - within one branch (six pairs)
     -
     - 1,356
     - 0
     - 29.1 to 37.5, 15.6 to 19.0
     - 13.4, 13.4

Rebuffering cells
-----------------

.. list-table:: by the net that each serves, setup slack at SS in ``func``
   :header-rows: 1

   * - net
     - cells
     - area, um2
     - power, mW
     - worst slack, ps
     - median slack, ps
   * - activation operand bits (``input_act``)
     - 66
     - 5.18
     - 0.118
     - 38.3
     - 78.9
   * - weight operand bits (``input_wgt``)
     - 139
     - 7.58
     - 0.160
     - 45.0
     - 87.4
   * - stall and enable nets (all on ``product_first``)
     - 365
     - 28.62
     - 0.001
     - 36.9
     - 56.8
   * - scan enable (``scan_en``)
     - 126
     - 15.66
     - 0.000
     - untimed
     - untimed
   * - multiplier internal nets
     - 146
     - 15.50
     - 0.323
     - 38.3
     - 60.9
   * - adder nets (accumulator, from ``products`` in 97)
     - 123
     - 10.64
     - 0.171
     - 43.2
     - 177.1
   * - other (``drain_addr``, drain logic)
     - 71
     - 6.91
     - 0.005
     - 92.0
     - 127.5

A cell serves the net of the register, port or logic cell behind it through
layout buffers and synthesized inverters and buffers. No rebuffering cell
serves ``feed_stall``, a clock gate enable, ``input_valid`` or
``product_valid``.

Clock tree power
----------------

.. list-table:: mW at TT
   :header-rows: 1

   * - part
     - cells
     - power
     - share of the tile
   * - tree buffers
     - 164
     - 1.017
     - 11.4 %
   * - clock gates
     - 5
     - 0.008
     - 0.1 %
   * - register clock pins (internal power)
     - 2,838
     - 1.946
     - 21.8 %
   * - clock tree with its sink pins
     -
     - 2.971
     - 33.3 %

The clock pins take 1.946 of the registers' 2.861 mW of internal power. The
registers' other pins, their output nets and leakage draw 1.394 mW, of which
the scan inputs take 0.3 uW.

.. list-table:: by branch, mW
   :header-rows: 1

   * - branch
     - registers
     - clocked share of the edges
     - tree buffers
     - clock pins
   * - ``u_accum_gate``
     - 1,024
     - 0.933
     - 0.576
     - 1.180
   * - ``u_product_gate``
     - 514
     - 0.933
     - 0.270
     - 0.592
   * - ``u_input_gate``
     - 146
     - 0.933
     - 0.121
     - 0.170
   * - free clock (with the trunk)
     - 2
     - 1.000
     - 0.048
     - 0.003
   * - ``g_shadow.u_shadow_gate``
     - 1,024
     - 0.000
     - 0.001
     - 0.001
   * - ``u_drain_gate``
     - 128
     - 0.004
     - 0.001
     - 0.001

Multipliers
-----------

The cone of the 32 multipliers is every cell between the product registers'
``D`` pins and the operand registers. Operand inverters and buffers have one
input, an operand bit. Partial products are the cells, other than full adders,
half adders and majority gates, whose inputs are all operand bits or partial
products, where an XOR or XNOR must take an operand bit itself. The final
adder is the drivers of the ``D`` pins and every cell reached back from them
through cells other than full and half adders, partial products and operand
trees. Compression is the rest, 543 of its 554 cells full adders. A one-input
cell takes the stage of its driver.

.. list-table:: mW at TT
   :header-rows: 1

   * - stage
     - cells
     - of which layout-added
     - area, um2
     - power
     - per MAC
   * - operand inverters and buffers
     - 322
     - 202
     - 18.95
     - 0.412
     - 0.013
   * - partial products (digit encoding and selection)
     - 2,035
     - 147
     - 249.00
     - 1.269
     - 0.040
   * - compression
     - 554
     - 0
     - 111.90
     - 0.394
     - 0.012
   * - final adder
     - 1,295
     - 9
     - 157.08
     - 0.485
     - 0.015
   * - product registers
     - 512
     - 0
     - 186.83
     - 1.238
     - 0.039
   * - all
     - 4,718
     - 358
     - 723.77
     - 3.797
     - 0.119

The power breakdown's multiplier unit (3.745 mW) differs from the cone. It
counts 122 layout buffers on operand bits (0.182 mW) with the operand
registers, and 454 cells outside the cone (0.129 mW), 444 of them rebuffering
cells, with the multipliers.

Candidate causes
----------------

*Scan order across clock-gate branches, with hold delay for shift.* Confirmed
for the crossing and rejected for shift. All 496 hold cells on scan hops sit on hops that cross branches,
415 of them from the shadow bank into the accumulators, and none on the 1,356
hops within one branch. The ``shift`` mode needs
no more of them than ``func``, since both time the hops alike, and with the
hold delay taken out 495 of the 496 keep a bare slack of 0 ps or more in both
modes at SS and FF (median 6.1 ps at FF, 33.0 ps at SS). 370 keep 5 ps or
more. One hop, from ``g_shadow.shadow`` into a product register, needs its
cell (-0.4 ps at FF). 338 of the 496 came from the repair after global
routing, whose log reports no hold violation before it inserted them. At
FF the mean skew of the shadow-to-accumulator hops is 19.5 ps against 17.6 ps
within the accumulator branch, while their worst bare slack is 0.6 ps against
13.4 ps. The cells cost 36.2 um2 and 0.009 mW.

*Functional hold on short register-to-register paths across branches.*
Rejected. No hold cell sits on a functional path between registers. Without
any hold cell the worst ``D`` pin hold slack at FF is 29.8 ps for the
accumulators, 39.8 ps for the product registers, 33.0 ps for the shadow bank
and 26.2 ps for the drain register.

*Operand fan-out.* Confirmed at 3 to 5 % of the tile's power. The operand
bits carry 205 rebuffering cells (12.8 um2, 0.278 mW), and with the
synthesized inverters and buffers the operand trees in the multiplier cone
draw 0.412 mW, 4.6 % of the tile. The largest rebuffering group is not an
operand but ``product_first``, the first-row select of all 1,024 accumulator
bits, with 365 cells and 28.6 um2, which draw 0.001 mW because the net
toggles once a block. The worst path through them has 36.9 ps of setup slack,
0.1 ps more than the tile's worst, which runs from ``input_wgt`` into a
product register. ``scan_en`` carries another 126 cells (15.7 um2) that no
mode times.

*Multiplier structure.* Confirmed for the partial products, which take
1.269 mW and 249 um2 of the cone's 2.560 mW and 536.9 um2 of logic for the
32 MACs, against 0.394 mW in compression, 0.485 mW in the final adder and
0.412 mW in the operand trees. The product registers draw
1.238 mW, of which 0.590 mW is their clock pins.

*Clock tree.* Confirmed as the largest single share. With its sink pins it
draws 2.971 mW, a third of the tile, and the accumulator branch alone
1.756 mW. The clock pins' internal power (1.946 mW) is larger than the tree
buffers' (1.017 mW). The shadow bank and drain register are clocked on under
0.5 % of the edges and cost almost nothing.

*Port hold.* Not among the candidates, but it holds 289 of the 785 hold cells
and 0.112 of their 0.120 mW. The input registers behind ``u_input_gate``
capture at 217.6 ps at SS and 123.3 ps at FF, 42 ps and 21 ps after the mean
register clock arrival from which the port budgets count. 223 of these cells
are needed in both modes and 63 in ``shift`` alone, whose inputs have no
minimum delay.
