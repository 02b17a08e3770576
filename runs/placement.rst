First placement of both levels
==============================

The synthesized netlists of the first synthesis (two accumulator banks) were
placed at both levels, with scan flops swapped in, chains stitched after a
first global placement, and repair at SS. The tile was placed first, and its
placed abstract and timing views were used at the top.

Commands
--------

::

    make place-tile check-floorplan-tile
    make place-top check-floorplan-top

Floorplan re-derived from the first synthesis
---------------------------------------------

The plan had sized the tile at 72 by 85 um (6,120 um2) for 26,000 estimated
cells. The first synthesis gave 11,899 cells and 1,905 um2, so that outline
would have placed the tile at about 40 % against the 58 % target. The tile was
re-derived from the synthesized area: 2,112 um2 with its 2,838 flops as scan
flops, 2,450 um2 with 16 % growth, and a core of 4,240 um2 at 58 %. The die
is 60.912 by 71.280 um, with sides on multiples of 0.432 um and 2.16 um so
that every copy at the top lands on sites and M4/M5 tracks. The top outline
follows from the tile.

.. list-table::
   :header-rows: 1

   * - quantity
     - planned before the synthesis
     - re-derived
   * - tile die
     - 72 by 85 um
     - 60.912 by 71.280 um
   * - tile core
     - 6,120 um2
     - 4,240 um2
   * - top die
     - 330 by 250 um (1.32:1)
     - 290.304 by 222.48 um (1.305:1)
   * - plain channels
     - 8 um, 10 um between the rows
     - 8.208 um, 8.64 um between the rows
   * - spine
     - 20 um
     - 24.192 um
   * - SRAM pin channel
     - 4.32 um
     - 6.48 um, with 1.08 um keep-outs and a soft blockage

Results
-------

The tile reached 53.8 % with 13,207 cells after scan and repair and 788 taps.
Its four chains hold 710, 710, 710 and 708 flops. The top's chains 32 to 38
hold 711 flops each except chain 38 (709), and chain 39 holds the 70
``cfg_clk`` flops. Both levels met setup at SS with ideal clocks, and the
floorplan checks passed.

From ``build/age_tile/place/reports/``::

    Design area 2282 um^2 54% utilization.
    worst slack max 37.25
    tns max 0.00
    worst slack min 9.15

From ``build/age_top/place/reports/``::

    Design area 44105 um^2 70% utilization.
    worst slack max 36.09
    tns max 0.00
    worst slack min -5.15

The top's worst setup path runs from ``u_feeder.wgt_q[123]`` into
``u_tile4``, one of the weight broadcast paths to a north tile.

The top's empty east column
---------------------------

The east column of the band (x = 235 to 287 um) was planned for the inject
and weight skid buffers and the result queue, above their pins. The placer
left it mostly empty, because it pulls the inject, weight and result logic
toward the spine's foot, about 100 um from their pins, where that logic meets
the feeder and the drain. A trial placement that swapped ``u_ccw_buf`` with
that column improved the top's worst slack from +36 to +62 ps. It was not
adopted, because it changes the spine order of the band, which the south
pins must follow.

Not checked
-----------

* Hold at the top was -5.2 ps with ideal clocks, which the placement does not
  judge. Hold is repaired after the clock tree.
* Routing, the clock tree and the flat timing across the hierarchy came with
  the layout (see "First routed layout of both levels").
* The top's own placed count is not compared with the cell limit, which
  applies to the synthesized netlist.
