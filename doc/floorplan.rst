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
hold for every later run of the flow, for both speed grades and for the
wall-margin revision of each, which is made on its grade's routed database.
``flow/settings.tcl`` keeps them as ``frozen_die`` and ``frozen_core``, and
``check-floorplan`` and ``check-layout`` fail a layout whose die or rows differ
(``outline_frozen``). ``scripts/outline.py`` keeps that outline and only
reports the utilization that the netlist gives, which ``check-floorplan`` holds
to the plan.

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

The design holds 10,405 ``clk_core`` flops. The released grade's base adds 57
spare flops (see below), so its core chains hold 1,307 and 1,308 flops, and its
metal-only revision keeps them as they are. The 133.3 MHz grade has no spares,
and its all-layer revision adds five flops, so its chains hold 1,300 and 1,301
flops (1,301 and 1,302 in the revision). The plan allows at most 1,350 flops a chain, which loads in 54 us at
the 25 MHz shift clock, with the eight core chains within one flop of each
other. More chains would need scan ports beyond the nine that are frozen with
the pins. The floorplan check holds exactly this on the placed and the routed
DEF, and is seen to fail on a core chain of 1,351 flops and on core chains two
flops apart (DEFs written by ``tests/cases/scan_chains_def.py``). The
133.3 MHz grade's revision stitches its new flops into the shortest core
chains, one to a chain, so its chains keep the same balance.

Spare cells
-----------

The released grade's base (``ptk``) carries spare cells, so that its
wall-margin revision can be made on the same base layers with new metal and via
masks alone (:doc:`eco`). They are of the types that small functional changes
map onto: inverters, buffers, NAND2, NOR2, AOI21, OAI21, XOR2, XNOR2, MUX2,
NAND2 and NOR2 with one inverted input, the design's reset scan flop
(``sg13g2_sdfrbpq_1``) and the antenna diode.

``flow/spares.tcl`` places them after the first global placement and before
the scan chains are stitched. Every spare is fixed, so the timing-driven
placement and legalization work around it, and the chain stitch takes the spare
flops by location. Gate inputs are tied low by the group's own tie cells, at
most six pins to a tie, and outputs are left open. Gates, diodes, tie cells
and tie nets are ``dont_touch``, so repair neither removes nor uses them. The
flops are not, because a ``dont_touch`` flop stops the tree builder. They are
clocked from the ``clk_core`` root, so the tree puts them on ungated leaves,
take the core reset and ``scan_en``, and have D tied low. Spares are named
``spare_GROUP_TYPE_N`` and listed in ``build/ptk/spares.tsv``.

The groups stand on two regular grids, none in a memory halo, in the channel
between the blob lists or within 40 um of the core's edge, where the pin
corridors run. The tracker region is the box of the tracker's registers as
first placed, between the 1% and 99% quantiles, widened by 50 um. Its groups
stand on a 150 by 140 um grid from 10 um inside the region, each group whole
inside it. The other groups stand on a 150 um grid over the rest of the core.
A group's cells form rows of at most 30 um, its tie cells at the end.

Two kinds of spares stand where the wall-margin change is expected rather
than on the grids. The loop spares stand beside the drivers of the two
association-loop nets that the revision gates with the near-wall flag, as
first placed (1.4 um away). The nets are found on each netlist by the
registers whose D inputs they mend (:doc:`flow`, Levels), and the trial
assignment holds each group within 20 um of the driver that the patch gates
on the routed base (:doc:`eco`, Loop spares). The loop pays about 2.9 ps
for every micrometre that its gate stands from the driver, so a grid spare
could cost over 0.3 ns. The tap cluster stands beside the A2 registers
(``blob_cmin``, ``blob_cmax``), placed once timing-driven placement has put
them where they stay, because it holds no flop and so need not join the
chains. The near-wall comparison reads the blob list's entry from nets of weak
drivers beside those registers, and its twelve levels must end in the flag's
flop within the cycle.

.. list-table::
   :header-rows: 1

   * - group
     - content
     - count
   * - tracker
     - 3 AOI21, 2 OAI21, 2 NOR2, 2 NAND2, 2 INV, XNOR2, one of XOR2, NAND2B and
       NOR2B in turn, MUX2, BUF, flop, and a diode in every third group
     - 33
   * - other
     - INV, NAND2 or NOR2, AOI21 or OAI21, BUF or MUX2, one of XNOR2, XOR2,
       NAND2B and NOR2B in turn, and a flop and a diode in every fourth group
     - 94
   * - loop
     - NAND2B and NOR2B beside each of the two loop nets' drivers
     - 2
   * - tap
     - 34 AOI21, 28 OAI21, 32 NOR2, 30 NAND2, 14 INV, 8 XNOR2, 3 XOR2,
       4 NAND2B, 3 NOR2B, 4 BUF, in rows of 60 um
     - 1

The tracker and tap content is derived from the wall-margin patch mapped onto
these types. Mapped on the spare base, the patch holds 126 gates of near-wall
comparison (29 AOI21, 27 NOR2, 25 NAND2, 24 OAI21, 10 INV, 6 XNOR2, 3 NAND2B
and 2 XOR2), 35 of read word, two loop gates, five hold multiplexers and five
flops. The tap cluster holds the comparison's types with about a fifth to
spare. The tracker groups hold, in the region, at least twice the patch's
other use of each type, so that the revision leaves half of every type free
there. The read word lies near the control registers and the bridge, which
the other groups serve.

The comparison first took grid spares only. Its gates then spread over
eleven groups up to 600 um apart, each hop cost 0.3 to 1.1 ns on a weak spare
driving a long wire, and the taps on the entry nets slowed the base's paths
into the tracker's ``pre`` registers by about 1 ns. Sign-off setup of the
revision ranged from -0.29 to +0.17 ns over the assignments tried. With the
tap cluster the comparison keeps +3.3 ns in the layout flow's own timing
(``runs/spare_base.rst``).

``make spare-count`` counts the spares of the routed base by type and region,
checks that every listed spare is present, fixed and in place, and holds the
total to ``spare_max_cells`` (1,300). The planned-size check counts the
synthesized netlist, which has no spares. In the ninth whole sign-off run
(clean clone of c963c70, ``runs/signoff.rst``), on the gated RTL of release
1.4, ``make spare-count`` on the routed base counted the following spares, in
34 groups over the tracker region, 88 elsewhere and the 4 loop spares. The tap
cluster's origin lies just west of the tracker region's box, so its cells count
as other. Release 1.3's base held 1,221 spares (the seventh run).

.. list-table::
   :header-rows: 1

   * - type
     - all
     - tracker region
   * - INV
     - 168
     - 66
   * - BUF
     - 81
     - 33
   * - NAND2
     - 140
     - 66
   * - NOR2
     - 142
     - 66
   * - AOI21
     - 177
     - 99
   * - OAI21
     - 138
     - 66
   * - XOR2
     - 36
     - 11
   * - XNOR2
     - 63
     - 33
   * - MUX2
     - 77
     - 33
   * - NAND2B
     - 39
     - 13
   * - NOR2B
     - 38
     - 13
   * - flop
     - 55
     - 33
   * - diode
     - 33
     - 11
   * - total
     - 1,187
     - 543

The 1,187 spares are 2.87% of the 41,319 logic cells, and 437 tie cells serve
them. Their cost in power and timing is in ``runs/spare_base.rst``.
``runs/spares.png`` shows the placed base with the tracker region (red box),
its groups (red), the other groups (blue) and the loop spares (green).

.. image:: ../runs/spares.png

Margins at 133.3 MHz
--------------------

The 133.3 MHz grade (``ptk_133``) uses the outline, memory rows, pins, power
grid and scan chains above, so that the chip can place either grade in the
same place. Its signal pins are not placed by the interface regions above,
which order pins by the netlist's connections, but fixed where the released
layout has them (``flow/pins_released.tcl``). Only the time changes. Its margins are derived from the
slow-corner ``func`` report of the release 1.1 sign-off run (commit e863eea,
``runs/release.rst``), whose figures equal those of release 1.0, by taking the
released layout to 7.5 ns. Every ``clk_core`` path then loses 1.0 ns, the
paths of the pixel and track ports included, because their outside budgets
stay. The loop and the scan ports in ``func`` lose 0.5 ns, because their
bound and budget are half the period, and the ``clk_fabric`` paths keep their
slack.

.. list-table::
   :header-rows: 1

   * - path class
     - worst path in the release run
     - slack at 8.5 ns
     - same layout at 7.5 ns
   * - bank read
     - bank 0's ``A_DOUT`` to ``captured_word``
     - +0.94
     - -0.06
   * - history read
     - ``A_DOUT`` to ``read_capture``
     - +0.97
     - -0.03
   * - A3 matrix
     - ``u_tracker.distance`` to ``load_slot``
     - +0.77
     - -0.23
   * - labeler to tracker
     - ``u_labeler.read_select_2`` to ``u_tracker.pre``
     - +0.83
     - -0.17
   * - A2 distances
     - ``u_labeler.read_select_2`` to ``u_tracker.distance``
     - +1.08
     - +0.08
   * - association loop, bound half the period
     - ``valid[7]`` to ``claimed[19]``
     - +0.72
     - +0.22
   * - memory inputs (address, data, enables)
     - ``queue_head`` to blob list A's ``A_MEN``
     - +1.48
     - +0.48
   * - core reset release, recovery
     - ``u_reset_core`` to the datapath registers
     - +2.16
     - +1.16
   * - pixel inputs, ``s_axis_tready``
     - ``s_axis_tuser`` to its capture register, the ready register to its pin
     - +1.39, +1.86
     - +0.39, +0.86
   * - track port
     - ``m_axis_tready`` to the output buffer
     - +1.57
     - +0.57

Memory read
~~~~~~~~~~~

The memory read sets the floor of the grade. The read word of bank 0 leaves
the macro 6.80 ns after the clock at the slow corner with the late derate, and
its capture register needs 0.33 ns of setup. With 0.25 ns of uncertainty,
7.38 ns of the 7.5 ns period are spent before any clock skew, which leaves
0.12 ns. In the released tree the macro's clock arrives 0.19 ns later than its
capture register's in the setup check, after the credit for their common path,
so the read is left with about zero. The release run less 1.0 ns gives -0.06 ns
on bank 0, -0.03 ns on the history and -0.01 ns on bank 1, while banks 2 and 3
keep +0.02 and +0.11 ns.

The 0.19 ns is almost all derate. Nominally the macro's clock arrives at most
a few tens of picoseconds after its capture register's, but the two hang on
separate branches below their last common tree cell. The check takes the
macro's branch late (1.05) and the register's early (0.95), and the credit
removes the derate on the common stretch only (Common Path Pessimism, the
passage "How would the situation change when there's a common clock path?").
The derate on separate buffers stays, as it should (Clock Reconvergence
Pessimism Removal, section 7, "Does CRPR make my design optimistic?"). A tree
balanced for equal nominal arrival therefore cannot close the read at 7.5 ns.

The remedy is to take each macro's clock pin earlier in the tree than its
capture registers. After the tree is built, the grade's clock tree stage moves
each memory clock pin up its own branch, to the tree net whose nominal arrival
lies nearest 0.15 ns below the pin's own (``memory_clock_advance``), and a leaf
buffer left without loads is removed. The macro's branch is derated late in the
read's check, so an advance of 0.15 ns nominal gains about 0.16 ns. The advance
is paid by the paths into the macro, whose capture clock is then earlier. They
lose about 0.14 ns (0.95 x 0.15 ns) of the +0.48 ns that the released layout
leaves them at 7.5 ns. Hold into the macro gains about as much as the read,
and hold out of it loses about as much, so both are checked at the fast corner
once the pins have moved.

The memories' clock pins do not count in the registers' spread, but they are a
group clocked ahead on purpose, so the clock-tree check holds them to a bound
of their own (``memory_clock_lead_clk_core`` in ``make check-layout``). Each
must lead the mean arrival of the ``clk_core`` registers by no less than zero
and no more than the advance plus the registers' spread, 0.15 + 0.20 =
0.35 ns. In the sixth whole sign-off run (``runs/signoff.rst``) the nine clock
pins lead by 0.101 to 0.207 ns, and the memory reads keep +0.160 ns (bank 1)
and +0.212 ns (history) at the slow corner. The paths into the memories keep
+0.958 ns, hold into them +0.026 ns and hold out of them +1.720 ns at the
fast corner (``make LEVEL=ptk_133 path-classes`` on that run). Without the
advance, the same settings left the history read at -0.057 ns
(``runs/grade_closure.rst``, variant v4).

Ports
~~~~~

The pixel and track ports keep their outside budgets, so each of their paths
loses the whole 1.0 ns.
The inside time is 1.75 ns on the pixel port and 3.45 ns on the track port
(:doc:`specification`). The released layout keeps +0.39 ns on
``s_axis_tuser``, the worst pixel input, +0.86 ns on ``s_axis_tready`` and
+0.57 ns on ``m_axis_tready``, with the capture and ready registers placed at
the pins as above. The port budgets count from the mean clock arrival of the
block's registers, and sign-off holds the registers on port paths within 2% of
the period or 300 ps of that mean. At 7.5 ns, 2% of the period is 150 ps. No
register on a port path is skewed on purpose.

Association paths
~~~~~~~~~~~~~~~~~

The A3 matrix (-0.23 ns) and the path from the labeler's ``read_select_2`` to
the tracker's ``pre`` registers (-0.17 ns) miss 7.5 ns on the released
layout, which was synthesized, placed and repaired for 8.5 ns. Once synthesis,
placement and repair work at 7.5 ns, both close by placement and sizing alone,
at +0.644 and +0.320 ns with the period as the grade's only setting
(``runs/grade_closure.rst``, variant v0), and at +0.914 and +0.716 ns in the
sixth whole sign-off run. No placement region and no register skewed on
purpose was needed.

Clock skew would be no remedy here. The clock-tree check holds the
``clk_core`` registers' arrival within 0.20 ns (``clk_core_max_skew``), and
the released tree spread them over 0.163 ns when the tree bound of 0.08 ns was
adopted (``runs/layout_checks.rst``). Delaying the A3 capture registers by the
0.23 ns that the matrix lacked would break that bound. Advancing the distance
registers instead would take the time from their own input from
``read_select_2``, which keeps only +0.08 ns on the released layout at 7.5 ns.
The grade's registers spread over 0.156 ns.

The loop keeps its bound of half the period (3.75 ns), the provision for the
wall-margin term. The released layout leaves +0.22 ns against it, and the
revision's loop path +0.03 ns (:doc:`clocking`), so the grade's revision must
close at 3.75 ns as well. In the sixth whole sign-off run the grade keeps
+0.235 ns on its loop and the revision +0.189 ns.

Compact derivative
------------------

The compact derivative (``ptk_compact``, settings in
``flow/levels/ptk_compact.tcl``) takes the released grade's netlist, memories,
pins, grid and limits into an outline at least 20% smaller than the released
die, for a chip with less room for the tracker. It has its own abstract and
does not fit the released block's place (:doc:`integration`). Its runs are
recorded in ``runs/compact.rst``.

Outline. The goal is a die of at most 2,972,000 um2, 20% under the released
3,715,311 um2. A core rounded up to whole sites and rows from the goal's area
lands over it (one site column is 654 um2 of die, one row 8,240 um2), so the
outline is chosen on the grid: 4,494 sites (0.48 um) by 354 rows (3.78 um), a
core of 2,157.12 x 1,338.12 um, inside the released margins of 10.08 and
11.34 um, gives a die of 2,177.28 x 1,360.80 um, 2,962,843 um2 at 1.600:1
(the core 1.612:1). It is frozen in the level's settings and ``make
LEVEL=ptk_compact check-floorplan`` compares the die with the locked goal
(``outline_goal``). The netlist's cells with scan flops and the memories fill
65.3% of the core at the floorplan (1,005,058 + 879,350 um2).

Memory rows. The rows are the released ones, built from the core's corners by
the same rules: banks 0 and 1 with the equivalence table along the south edge
span 2,069 um, banks 2 and 3 and the history along the north edge 2,066 um,
each memory with its 20 um halo and 40 um to its neighbours. The middle band
between the two rows' halos is 915.44 um high, against 1,085.54 um in the
released outline.

Parts. ``flow/parts.tcl`` shares the core's width out west to east among
three parts, from each part's cell area with scan flops (each unit's share of
``make cells``, applied to the flat netlist) at the placement density of 0.62
over the band's height, the labeler's part with the blob lists' keep-out
added: the pixel input, registration and background west (10 to 540 um of
core x), the labeler with the lists in the middle (540 to 1,460 um), the
tracker, output buffer, history, registers and bridge east (1,460 to 2,167
um). The widths at the density (477, 826 and 635 um) sum to 1,938 um, and the
rest of the core is shared in the same proportions. The blob lists stand at
the middle part's centre, x 702 to 1,298 um; against the part's east border
they crowded the channel's mouth into the tracker (``runs/compact.rst``,
floorplan 2). Placement is not fenced: it spreads all three parts at 59%, so
no part holds more than its rows, and ``scripts/floorplan_map.py`` reports
each part's density and where its units' cells stand.

Utilization on the rows that the flow cuts (1.816 mm2, halos excluded): 53.7%
at the floorplan, 59.0% after placement and repair, 62.6% routed, against
41.9% after placement in the released outline. Placement's density of 0.62
reserves about 6 points over the floorplan's figure for spares, ties, hold
cells and the tree; ``check-floorplan`` holds the derivative to its own
figures (65% within 1 point at the floorplan, at most 72% of the core and
66% of the rows placed).

Pins. ``flow/pins_derived.tcl`` derives every signal pin from the released
ones (``flow/pins_released.tcl``): each keeps its edge, layer, size and order
along the edge and moves with the anchor of its group. The pixel stream and
the track output keep their offsets from the die's middle (85.26 um lower,
203 tracks); the scan pins keep theirs from the south row's halo and the core
clock and reset theirs in the channel between bank 1 and the equivalence
table, both unmoved since those rows start at the same corner. The 88 AHB-Lite
and fabric pins spanned 340 um between bank 3 and the history in the released
outline; the derivative's gap there is 91 um, so their span is scaled into it
in order, each at least a track from the last (1,639.68 to 1,729.44 um).

Grid. The released pitches: Metal1 rails, TopMetal1 straps of 3.0 um at
75.6 um, which are the supply pins, Metal5 straps of 1.8 um at 37.8 um and
the memories' Metal5 straps at 18.9 um, built by the same ``flow/pdn.tcl`` on
the smaller core. Its static IR drop is given in ``runs/signoff.rst``.

Spares. The released plan and checks, placed by query on the new floorplan:
1,197 spares (2.90% of the 41,319 logic cells, at most 1,300) in 38 groups
over the tracker region and 76 elsewhere on a pitch of 110 um (at 150 um the
smaller core held only 40 groups outside the tracker region), the four loop
spares beside the loop nets' drivers found by function, and the tap cluster.
The tap cluster stands by the drivers of the A2 registers' D inputs, and its
buffers stand apart, one beside each of those 14 drivers within 20 um, in
the channel between the blob lists where those drivers stand (driver spares,
``flow/spares.tcl``). The revision's patch takes an isolating buffer only
within 40 um of the base net's driver and nearer to it than the new loads
(``spare_isolate_reach``), so that the weak drivers that cost release 1.4's
revision 0.286 ns keep a short wire (``runs/compact.rst``, ECO 1 to 4).
