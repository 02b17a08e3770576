Re-floorplan at the locked outlines
===================================

The outlines became locked limits once the RTL was frozen: the tile at most
4,170 um2 and the top at most 63,000 um2. The earlier layout (signed off at
``a653de3``) had a 60.912 by 71.280 um tile at 56.2 % and a 290.304 by
222.48 um top, 4,342 and 64,587 um2. Both levels were floorplanned again from
measured figures, and the top's south band, register ring and SRAM clocks
were reworked at their causes. All runs below used eight threads.

Tile
----

The routed tile at ``a653de3`` held 2,361 um2 of cells without fill. At
58 % that asks for a core of 4,071 um2. With die sides on multiples of
0.432 um and 2.16 um, a 60.048 by 69.120 um die (core 59.076 by 68.58 um,
4,051 um2) is the nearest fit within the goal (``doc/plan.rst``, section
"Floorplan"). The utilization check now judges the routed design without
fill against 58 +- 1 % and reports the placed figure beside it. Its
self-test (``make check-routed-selftest``) runs the same check against a
target of 52 %, which fails::

    utilization_off_target: the routed check failed as expected: FAIL utilization:
    57.7 % of the core at the routed stage, 2337 um2 without fill, target 52.0 +- 1.0

The placed tile fills 54.9 % of its core (2,224 um2) and the routed tile
before fill 57.7 % (2,337 um2). Setup at SS fell from +41.9 to +36.8 ps at
sign-off, the cost of the denser placement. The 290 pins stay on M4 on the
east edge, now 69.12 um long, 0.24 um apart (five tracks) with a few at
0.192 um, 0.232 um on average. The placed density picture is
``runs/age_tile_layout.png``.

Top
---

The new tile gives a top of 286.848 by 218.16 um (62,579 um2, 1.315:1) with
the same margins, channels, spine, band and north strip.

South band
~~~~~~~~~~

The placed density picture of ``a653de3`` showed the band east of x = 235 um
nearly empty: the inject, weight and result pins stood there, and the placer
pulled their logic about 100 um west toward the spine's foot. The band is now
arranged with the clockwise SRAMs at the west end, the counterclockwise ones
at the east end, and every south pin between them, in the same west-to-east
order. The logic now sits under the spine beside its pins, and the SRAMs
fill both ends (``runs/age_top_layout.png``).

Register ring
~~~~~~~~~~~~~

``cfg_clk``'s tree stood between the north tiles at y = 175 to 195 um,
because ``u_cfg`` had been placed there. The 73 ``cfg_clk`` registers and the
163 cells in front of their D inputs are now held by an inclusive region to
the north strip. In the routed top they lie at y = 208.4 to 215.5 um and the
14 buffers of their tree at y = 207.9 to 208.2 um, x = 135 to 146 um.

SRAM clocks
~~~~~~~~~~~

Each SRAM's clock pin had been hung on the nearest leaf of the register tree
through one buffer. Leaves sit among registers, and the SRAMs at the band's
ends are up to 60 um from one, so ``u_cw_buf.u_h0_*`` were clocked about
95 ps after the band's registers. The tree stage now times the six best taps
of the ungated tree for each SRAM, feeding the pin through a chain of one to
three buffers so that no buffer drives more than 60 um, and keeps the one
whose arrival is nearest the band registers' mean. From the tree stage::

    band registers: 4729, clock arrival 373.5 to 388.6 ps, mean 384.9 ps
    u_cw_buf.u_h0_hi.u_ram clock from clknet_leaf_13_clk, 90.8 um away through 2 buffers, arrival 385.0 ps, +0.1 ps from the band's mean
    u_cw_buf.u_h0_lo.u_ram clock from clknet_leaf_12_clk, 98.3 um away through 2 buffers, arrival 386.8 ps, +1.9 ps from the band's mean

In the signed-off top, flat and with sign-off's extraction, the eight SRAM
clock pins arrive at 331.9 to 347.0 ps at SS and the top's registers at 334.3
to 365.2 ps; at FF 195.3 to 205.8 ps against 198.4 to 213.7 ps (the skew
check of ``make signoff`` at ``8c19f12``). At ``a653de3`` the SRAM pins spread
over 110.5 ps.

Repair buffers
~~~~~~~~~~~~~~

The earlier record counted about 4,800 buffers from repair on the global
routes alone. Counted over the whole flow (``make repair-buffers``, cells in
the finished netlist that are not in the synthesized one, grouped by the
repair that named them and by where their chain of buffers starts and ends),
layout added 15,834 cells to the top's 10,955 in the first run at the new
outline and 15,242 in the final one. Most are repeaters on
long wires between the spine and the tiles and SRAMs. The placer's
timing-driven repair adds most of them, and repair on the global routes adds
more for nets that run over the tiles.

.. list-table::
   :header-rows: 1

   * - cause
     - new outline, nearest-leaf SRAM clocks, hold margin 2 ps
     - SRAM clocks at the band's mean, no hold padding
     - planned weight tree (final)
   * - other top logic
     - 3,181
     - 3,343
     - 3,525
   * - drain data from the tiles
     - 2,700
     - 3,130
     - 3,157
   * - broadcast and control into the tiles
     - 2,332
     - 3,007
     - 555
   * - planned weight tree
     -
     -
     - 1,152
   * - hold, input port to register
     - 1,878
     - 1,554
     - 1,618
   * - write data, address and enable into the SRAMs
     - 1,651
     - 1,379
     - 1,455
   * - hold, register paths
     - 1,348
     - 504
     - 648
   * - port to register wires
     - 1,069
     - 1,221
     - 1,212
   * - read data from the SRAMs
     - 536
     - 547
     - 881
   * - port buffers
     - 521
     - 521
     - 521
   * - clock tree
     - 482
     - 487
     - 510
   * - hold at SRAM pins
     - 136
     - 5
     - 8
   * - all
     - 15,834
     - 15,698
     - 15,242

Three causes were fixed. Hold at the SRAM pins came from the late SRAM
clocks, and fell from 136 buffers to 5 once the SRAMs were clocked with the
band. Most hold buffers on register paths were padding: the router's hold
repair also pads every endpoint that meets a positive margin only narrowly
(``RSZ-9495`` in the route log, 1,316 buffers at the 2 ps margin while only
two endpoints missed). With the top's hold margin just under zero the padding
stops, and hold buffers fall from 3,362 to 2,063 with hold at FF still +5.0 ps
on the finished top. The ECO stage then mends any miss that extraction shows.

The weight broadcast was the third. Repair buffered each of the 128 bits on
its own, about 15 buffers a bit, and the row nets over the tiles reached the
slew limit. The top's placement stage now builds a planned tree before global
placement: a root buffer at the spine between the rows, a ``BUFx12f`` at the
spine beside each inner tile's pins, and a ``BUFx4f`` in each outer channel
beside the outer tile's pins, nine a bit, with the cells and nets kept from
repair. A first version with one buffer for each row left one pin at 320.15 ps
against the 320 ps limit, so each inner tile got a buffer of its own. The
broadcast now takes 1,707 cells against 3,007, every tree pin slews at most
68 ps at SS, and setup at SS rose from +76.3 to +105.6 ps. The other counts
move by up to a few hundred cells from run to run, because placement and
setup repair change with the netlist.

The repeaters on the drain data and the SRAM write data remain. They are
point-to-point wires from each tile or stop to its register or SRAM, each
with one or two repeaters, and no tree can share them.

ECO stage
---------

Each level now runs ``flow/<level>/eco.tcl`` on the routed database before
fill. It extracts the layout, times both modes at SS and FF, repairs only
where a limit or a margin is missed, and routes and DRC-checks what changed.
On both final levels every figure met its margin, so the stage changed
nothing::

    before func  ss setup    29.2 tns      0.0 hold    26.6 tns      0.0
    before func  ff setup   269.9 tns      0.0 hold     6.9 tns      0.0
    added 0, resized 0, removed 0
    no change, routing untouched

A first version ran hold repair unconditionally. On the tile it added 371
buffers and resized 37 for padding alone, rerouted 816 nets with no router
violation, and raised hold at FF from +6.9 to +13.1 ps. The repairs now run
only on a miss, so that a clean design comes out unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile, ``a653de3``
     - tile, final
     - top, ``a653de3``
     - top, final
   * - die (um)
     - 60.912 x 71.280
     - 60.048 x 69.120
     - 290.304 x 222.480
     - 286.848 x 218.160
   * - die area (um2)
     - 4,342
     - 4,150
     - 64,587
     - 62,579
   * - utilization, placed and routed
     - 53.8 %, 56.2 %
     - 54.9 %, 57.7 %
     - 70.8 % with macros
     - 69.7 %, 70.6 % with macros
   * - setup WNS and TNS at SS
     - +41.9 ps, 0
     - +36.8 ps, 0
     - +72.3 ps, 0
     - +105.6 ps, 0
   * - hold WNS at SS and FF, TNS
     - +30.2 ps, +6.8 ps, 0
     - +25.5 ps, +7.0 ps, 0
     - +29.6 ps, +8.6 ps, 0
     - +21.8 ps, +4.8 ps, 0
   * - setup WNS at FF
     - +271.1 ps
     -
     - +244.6 ps
     - +248.9 ps
   * - cells added by layout
     -
     - 2,214
     - about 4,800 at global route
     - 15,242 in all
   * - clock skew at sign-off
     - 7.6 ps
     - 14.3 ps
     - 30.7 ps
     - 30.9 ps
   * - SRAM clock pins, spread and against the top's registers (SS, flat)
     -
     -
     - 110.5 ps, ``u_cw_buf.u_h0_*`` about 95 ps late
     - 15.1 ps, within 2.4 ps of the registers' 334.3 to 365.2 ps
   * - static IR drop
     - 0.30 %
     - 0.24 %
     - 1.28 %
     - 1.45 %
   * - power (typical, sustained workload)
     - 9.12 mW
     - 8.94 mW
     - 142.0 mW
     - 141.1 mW
   * - DRC violations
     - 0
     - 0
     - 0
     - 0

The final columns come from ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of ``8c19f12`` (``runs/signoff.rst``), and the placed and
routed utilization from the floorplan checks of the same build. The top's IR drop rose from 1.28
to 1.45 % on the smaller die with its bump rows moved to 9 um inside the
south and north edges. It stays within the 2.0 % share.
