Floorplan
=========

The block is one rectangle, 1.6 times as wide as it is high, with the data
flowing from the pixel pins on the west edge to the record pins on the east
edge. The memories stand in two rows along the south and north edges and in a
pair at the centre, each facing the logic that uses it.

Outline
-------

``scripts/outline.py`` sizes the core from the synthesized netlist. Standard
cells are counted as their scan twins, and the memories are added, so the
figure is the area that the floorplan and the sign-off tools count.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells as synthesized
     - 856,658 um2 (46,021 cells, 10,423 flops)
   * - standard cells with scan flops
     - 1,008,160 um2
   * - memories
     - 879,350 um2
   * - core at 52% utilization
     - 2,406.72 x 1,508.22 um (3.630 mm2)
   * - die
     - 2,426.88 x 1,530.90 um (3.715 mm2)
   * - utilization after placement and repair
     - 53.6%
   * - utilization of the routed layout
     - 55.2%

The core area is (1,008,160 + 879,350) um2 / 0.52 = 3.630 mm2, and 1.6:1 gives
2,409.9 x 1,506.2 um before rounding. The core is a whole number of sites
(0.48 um) and rows (3.78 um), 5,014 sites by 399 rows, which gives an aspect
of 1.596. Its corner sits 10.08 um and 11.34 um inside the die so that rows and
tracks start on their grid.

The cell figures are those of the netlist at the RTL freeze, and the placed
utilization is that of ``runs/placement.rst``. Since the third whole sign-off
run (commit bdd4a1a, ``runs/signoff.rst``) synthesis keeps 70 more flops for
the wall-margin revision, 10,493 in all, which fill the frozen core to 52.13%
at the floorplan. The routed figure is the release run's area of cells and
memories, 2,004,110 um2 (``runs/runs.csv``, commit 6f62f7d), over the core.

The outline is frozen with the RTL at ``NUM_SLOTS`` = 24. Die and core above
hold for every later run of the flow and for the wall-margin revision, which is
made on the routed database. ``flow/settings.tcl`` keeps them as
``frozen_die`` and ``frozen_core``, and ``check-floorplan`` and
``check-layout`` fail a layout whose die or rows differ
(``outline_frozen``). ``scripts/outline.py`` keeps that outline and only
reports the utilization that the netlist gives, which ``check-floorplan``
holds to the plan.

Memory rows
-----------

Every memory has its signal pins along one long edge. Each keeps a halo of
20 um in which no rows are made, and 40 um to its neighbours, because narrower
channels between IHP memories failed global routing.

.. list-table::
   :header-rows: 1

   * - row
     - memories, west to east
     - orientation
   * - south, at the core's edge
     - banks 0 and 1, equivalence table
     - MX, pins facing north
   * - north, at the core's edge
     - banks 2 and 3 from the west corner, history at the east end
     - R0, pins facing south
   * - centre
     - blob list A below list B, 80 um apart
     - A MX, B R0, pins facing the shared channel

The channel between the blob lists leaves 40 um of rows for the list ports and
the read capture registers. The middle band west of the lists holds the pixel
input, registration and background datapath between the four banks, and the
east part holds the tracker and the output buffer.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
     - layer
   * - ``s_axis_*``
     - west
     - 80 um at mid height
     - Metal3
   * - ``scan_*``
     - west
     - 100 um, 20 um above the south row's halo
     - Metal3
   * - ``m_axis_*``
     - east
     - 120 um at mid height
     - Metal3
   * - ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``
     - north
     - the gap between bank 3 and the history, inside the halos
     - Metal4
   * - ``clk_core``, ``rst_core_n``
     - south
     - the channel between bank 1 and the equivalence table
     - Metal4

Power grid
----------

Metal1 rails follow the rows. TopMetal1 straps (3.0 um wide, 75.6 um pitch)
run north to south and are the block's supply pins for the chip's TopMetal2,
and the rails reach them through via stacks under each strap. Metal5 straps
(1.8 um, 37.8 um pitch) run west to east between rails, joined to TopMetal1.
Over every memory, Metal5 straps (1.8 um, 18.9 um pitch) cross its Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1. Metal5 lies
along the rails, so it cannot take vias from them directly, and its core straps
are a grid of their own. Signals route on Metal1 to Metal5 only. IHP needs no
tap cells. Static IR drop is 0.072% of the supply in the sign-off ``ir`` check
of the release run (commit 6f62f7d, ``runs/release.rst``), 0.862 mV in the
fourth whole run on the same layout (``runs/signoff.rst``), against the limit
of 3% per rail.

Scan
----

After the floorplan every flop is swapped for its scan twin
(``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` and so on), with ``scan_en`` on its
SCE pin. After a first placement the ``clk_core`` flops are cut by height into
eight bands of equal count. Each chain runs east along the lower half of its
band and back west along the upper half, so that it starts and ends beside the
scan pins. The ``clk_fabric`` flops form chain 8. A chain never ends on a
synchroniser's first stage, and ``scan_out`` is driven by the last flop's Q.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. ``repair_design`` then
builds the buffer trees of ``scan_en`` and the resets, except where the level
plans them (``ptk_133``, see the flow page).

The design holds 10,405 ``clk_core`` flops (10,410 in the wall-margin
revision), so the core chains hold 1,300 and 1,301 flops (1,301 and 1,302 in the
revision). The plan allows at most 1,350 flops a chain, which loads in 54 us at
the 25 MHz shift clock, with the eight core chains within one flop of each
other. More chains would need scan ports beyond the nine that are frozen with
the pins. The floorplan check holds exactly this on the placed and the routed
DEF, and is seen to fail on a core chain of 1,351 flops and on core chains two
flops apart (DEFs written by ``tests/cases/scan_chains_def.py``). The revision's
new flops are stitched into the shortest core chains, one to a chain, so its
chains keep the same balance.
