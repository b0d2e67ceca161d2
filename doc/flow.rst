Flow
====

The layout flow runs from the RTL to a routed database and its GDS in six
stages, each a session of the layout tool with OpenROAD commands, and a KLayout merge.
``make gds`` runs all of them. A stage is redone only when the content of its
inputs changes (sha256 stamps in the build folder), and each stage saves its
database in the level's build folder (``build/ptk`` for the released grade), so
a change restarts from the stage that it touches. The tools behind each step
are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - script
     - output
     - time
   * - ``synth``
     - synthesis at the level's core period, slow corner
     - ``tools/synth.tcl``
     - ``synth.v``, ``stages/``
     - 8 s
   * - ``floorplan``
     - outline, rows, tracks, memories, pins, scan flops, power grid
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``, ``floorplan.def``
     - 3 s
   * - ``place``
     - placement, scan stitching, timing-driven placement, repair
     - ``flow/place.tcl``
     - ``place.odb``, ``place.def``, ``place.v``
     - 8 s
   * - ``cts``
     - capped leaves, clock trees, repair of setup and hold on propagated
       clocks, legalization
     - ``flow/cts.tcl``
     - ``cts.odb``, ``cts.def``
     - 11 s
   * - ``groute``
     - global route, repair on its wires, antenna diodes
     - ``flow/groute.tcl``
     - ``groute.odb``
     - 5 s
   * - ``route``
     - detailed route, fill, extraction, final netlist
     - ``flow/route.tcl``
     - ``route.odb``, ``route.def``, ``route.v``
     - 14 s
   * - ``gds``
     - DEF to GDS with the kit's cell and memory layouts
     - ``scripts/gds_merge.py``
     - ``ptk.gds``
     - 8 s
   * - ``cells``
     - cell count by unit
     - ``scripts/cells_by_unit.py``
     - ``cells_by_unit.txt``
     - 7 s

Levels
------

The flow builds one level at a time, chosen by ``LEVEL`` (``make
LEVEL=ptk_133 gds``, ``ptk`` when it is not given). A level is a speed grade,
and its wall-margin revision is built from it.

.. list-table::
   :header-rows: 1

   * - item
     - ``ptk``, the released grade
     - ``ptk_133``, the 133.3 MHz grade
   * - ``clk_core``
     - 8.5 ns
     - 7.5 ns
   * - build folder, revision's build folder
     - ``build/ptk``, ``build/eco``
     - ``build/ptk_133``, ``build/eco_133``
   * - sign-off configurations
     - ``signoff/ptk.toml``, ``signoff/ptk_eco.toml``
     - ``signoff/ptk_133.toml``, ``signoff/ptk_133_eco.toml``
   * - core period
     - ``constraints/period_ptk.sdc``
     - ``constraints/period_ptk_133.sdc``
   * - constraints by mode
     - ``constraints/ptk_func.sdc``, ``ptk_shift.sdc``, ``ptk_flow.sdc``
     - ``constraints/ptk_133_func.sdc``, ``ptk_133_shift.sdc``,
       ``ptk_133_flow.sdc``
   * - settings of its own
     - ``flow/levels/ptk.tcl``
     - ``flow/levels/ptk_133.tcl``
   * - design description
     - ``design.json``
     - ``build/ptk_133/design.json``

The core period is set once for each level. Each mode file of a level sources
the level's period file and then the shared constraints, which derive every
figure tied to the period from ``core_period``. The clock and the four
crossing bounds of the bridge are one period, and the association loop's bound
and the core scan ports' budget in ``func`` are half a period. Synthesis reads
the level's ``func`` constraints and the layout stages its ``flow``
constraints, so synthesis, placement and the clock tree all work at the
level's period. ``flow/settings.tcl`` sources ``flow/levels/LEVEL.tcl`` last,
so a level's own setting takes the place of the shared one. The design
description of the 133.3 MHz grade is ``design.json`` with the period of
``clk_core`` set to 7.5 ns, written by ``scripts/level_design.py`` from the
level's period file (``make LEVEL=ptk_133 level-design``).

The stamps of a level leave out the other level's period file, mode files and
settings, so that a change to one level leaves the other's layout as it was.
The 133.3 MHz grade rebuilds byte for byte as released in 1.2.

Since release 1.3, ``flow/levels/ptk.tcl`` gives the released level four
choices of its own. Its stages read the flow platform's cell Liberty
(revision 0.1.3), which sign-off reads, and its signal pins come from
``flow/pins_released.tcl``, as the grade's do. It also carries spare cells
for a metal-only revision, placed by ``flow/spares.tcl`` with the settings
below (:doc:`floorplan`). ``SPARE_CELLS=0`` builds it without them, to measure
what they cost (``runs/spare_base.rst``). Its layout constraints
(``constraints/ptk_flow.sdc``) set a hold uncertainty of 0.1 ns at the
memories' clock pins, in place of the clocks' 0.05 ns, because hold into the
background banks' mask inputs lost about 0.1 ns between the global route's
estimate and the extracted wires. Its clock tree has short leaves and is
evened out once more after detailed routing (Clock tree, below).

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - purpose
   * - ``spare_masters``, ``spare_types``
     - 13 types
     - the cell of each spare type, and the synthesis families onto which the
       revision's patch is mapped
   * - ``spare_pitch``, ``spare_tracker_pitch``, ``spare_region_inset``
     - 150 um, 150 by 140 um, 10 um
     - the two grids of groups
   * - ``spare_region_registers``, ``spare_region_quantile``,
       ``spare_region_margin``
     - ``u_tracker.*``, 0.01, 50 um
     - the tracker region, from its registers as first placed
   * - ``spare_tracker_group``, ``spare_other_group``
     - 17 and about 8 cells
     - the content of each group
   * - ``spare_loop_registers``, ``spare_loop_spares``,
       ``spare_loop_distance``
     - two roles, 20 um
     - the registers whose D inputs each loop net mends, and NAND2B and NOR2B
       beside each loop net's driver
   * - ``spare_trial_loop_floor``
     - 0.3 ns
     - least loop slack in the trial assignment (Spare checks, below)
   * - ``spare_tap_spares``, ``spare_tap_distance``, ``spare_tap_width``
     - 160 cells, 200 um, 60 um
     - the tap cluster for the near-wall comparison beside the A2 registers
   * - ``spare_group_width``, ``spare_edge_clearance``, ``spare_tie_fanout``,
       ``spare_max_cells``
     - 30 um, 40 um, 6, 1,300
     - rows of a group, the pin corridors, pins to a tie cell, the ceiling
   * - ``cts_max_diameter``
     - 60 um
     - largest span of a leaf's sinks, so that leaf wires stay short
   * - ``routed_clock_skew``
     - 0.1 ns
     - the routed tree evened out within this skew before fill

The loop spares stand beside the drivers of the association-loop nets that
the wall-margin patch gates, and these nets are found on every new netlist by
function, because synthesis renumbers its nets whenever the RTL changes.
Before the place stage, ``make`` runs ``scripts/loop_nets.py`` on the base's
synthesized netlist against the revision's (``make eco-synth``). The script
finds the register inputs whose function the revision changes and runs the
patch's own rewiring (``scripts/eco_patch.py``), with each gate proved by the
solver on every input that it reaches. Each gated net is then named by the
registers whose D inputs it mends. Synthesis builds the new-track condition
twice, so there are two roles in ``spare_loop_registers``: ``state`` (the D
inputs of ``valid`` and ``claimed``) and ``load`` (``load_slot``,
``load_new`` and ``slots_full``). The lookup fails unless each role gets
exactly one net, and it is seen to fail on the base's netlist taken as its own
revision. It writes ``build/ptk/loop_nets.tcl``, which ``flow/spares.tcl``
reads and the place stage's stamp holds. On the netlist of release 1.3 it
finds ``_009681_`` (``state``) and ``_030108_`` (``load``) at commit
df99679.

The loop and tap spares are placed once timing-driven placement has put
their drivers and registers where they stay. Placed after the first
placement, the loop nets' drivers later moved up to 53 um away from their
spares. The repair in the place stage can still restructure a loop net's cone
(its ``remap`` cells), so that the routed base holds an equal point of the
condition with another driver. Of the nets that mend as many inputs, the
patch therefore gates the one whose driver stands nearest a loop spare, and
each loop gate takes the loop spares beside the driver of the base net that it
reads. The trial assignment's distance check then holds (Spare checks, below).
The tap cluster goes to the free place with the least summed distance to the
A2 registers, within ``spare_tap_distance`` of the nearest. Placement can put
these registers in the channel between the two blob-list memories, whose
keep-out reaches about 180 um above and below the channel's middle, so the
reach is 200 um. At 2.9 ps/um that costs the comparison under 0.6 ns against
its 3 ns of slack.

No clock-tree or repair setting changed for the power release. The tree
builder gives every new clock gate its own subtree from the same settings,
and the released tree's bounds (``clk_core`` spread 0.20 ns, the slew limit)
hold on the new base (sign-off ``clocks``). Power recovery by sizing in repair
was not made. The breakdown puts the combinational cells above the smallest
drive at 0.138 mW and all leakage at 0.016 mW, so at most 0.077 mW could be
recovered, under the 0.1 mW that a change must bring (``runs/power.rst``,
change C6).

``flow/levels/ptk_133.tcl`` holds the choices of the 133.3 MHz grade, each a
setting of ``flow/settings.tcl`` that the released level leaves at its default.

.. list-table::
   :header-rows: 1

   * - setting
     - grade's value
     - purpose
   * - ``cell_liberty_dir``
     - the flow platform's cell Liberty (revision 0.1.3)
     - the stages read the revision that sign-off reads, in place of the kit's
       0.1.4, so that repair works on the paths that sign-off sees
   * - ``pin_placement``
     - ``flow/pins_released.tcl``
     - every signal pin where the released layout has it, so that the chip can
       take either grade in the same place
   * - ``estimate_signoff_wires``
     - 1
     - wire estimates with the technology LEF's resistance per cut and the
       capacitance spread by corner as sign-off spreads the kit's rules (1.12
       at the slow corner, 0.88 at the fast one), in ``flow/rc.tcl``
   * - ``planned_trees``
     - ``u_reset_core scan_en``
     - planned buffer trees for the core reset and the scan enable
   * - ``setup_margin``
     - 0.15 ns
     - repair at placement, after the clock tree and at global route aims past
       zero, so that the revision's patch finds room on the paths from the
       labeler to the tracker and on the association loop
   * - ``memory_clock_advance``
     - 0.15 ns
     - each memory's clock pin is moved up its branch of the built tree to the
       net whose arrival lies nearest 0.15 ns below its own, so that the memory
       reads gain what the paths into the memories can pay (:doc:`floorplan`)
   * - ``eco_place_rule``, ``eco_isolate_slack``, ``eco_isolate_buffer``
     - ``median``, 0.3 ns, ``sg13g2_buf_4``
     - the revision's new cells start at the median of the nets that they join,
       and a base net that the patch loads feeds the new loads through a buffer
       of its own where its setup slack falls under 0.3 ns (:doc:`eco`). The
       buffer stands beside the net's driver and drives the wire to the new
       loads, which the median puts up to 320 um away (about 65 fF at
       0.2 fF/um); a ``sg13g2_buf_4`` drives that in about 0.15 ns, a
       ``sg13g2_buf_1`` in about 0.45 ns. Placed among the loads, as before
       release 1.4, the buffer left the driver with the long wire: on the
       gated RTL, ``sg13g2_o21ai_1`` ``_36543_`` drove 86 fF with a 1.30 ns
       slew and the revision missed setup by 0.430 ns at sign-off
       (``runs/signoff.rst``, eighth run)
   * - ``eco_size_new_cells``
     - 1
     - after the new cells are legalized, a setup repair on the placement
       estimate sizes them alone (``repair_timing -sequence size``, every
       base cell and every net that no new cell joins held as they are, the
       level's 0.15 ns margin), and the new cells are legalized again.
       Synthesis sizes the patch for wires that it cannot see: on the gated
       RTL the new register ``wall_margin[1]`` (``sg13g2_sdfrbpq_1``) drove
       223 fF with a 1.40 ns slew, and an ``xnor2_1`` and a ``nand2_1`` of
       the near-wall comparison 85 fF each, so that the path into
       ``blob_near_wall`` missed by 0.058 ns. The repair sized 17 new cells
       (7 up, the isolating buffers by slack), and sign-off's ``slack`` of the
       rebuilt revision gave +0.207 ns, the base's worst path

``flow/pins_released.tcl`` is written by ``scripts/freeze_pins.py`` from the
routed DEF of release 1.1 and says so in its first line. No placement region
was needed for the A3 matrix or the paths from the labeler to the tracker.
Once synthesis, placement and repair work at 7.5 ns, both close by placement
and sizing alone, at +0.644 and +0.320 ns with the period as the only setting
(``runs/grade_closure.rst``). Of the settings above, the planned trees (the
reset's release from +1.30 to +3.88 ns) and the memory clock advance (the
memory reads from -0.057 to +0.133 ns at the worst) move the grade's figures by
more than the spread of about 0.1 ns between runs. The revision needs its two
settings and the margin on the paths from the labeler to the tracker that the
estimates give (``runs/grade_revision.rst``).

The compact derivative
~~~~~~~~~~~~~~~~~~~~~~

``flow/levels/ptk_compact.tcl`` repeats the released grade's choices (cell
Liberty, leaf diameter, routed evening-out, tree cells, spare plan, loop and
tap spares, trial floor) and adds its own, by stage (``runs/compact.rst``):

.. list-table::
   :header-rows: 1

   * - stage
     - setting
     - value
     - reason
   * - floorplan
     - ``frozen_die``, ``frozen_core``, ``utilization``
     - 2,177.28 x 1,360.80 um, 2,157.12 x 1,338.12 um, 0.65
     - the outline on the site and row grid under the 2,972,000 um2 goal;
       the plan's fill of the core at the floorplan, which
       ``check-floorplan`` holds within a point
   * - floorplan
     - ``pin_placement``, ``pin_source``, ``pin_source_die``,
       ``pin_source_core``
     - ``flow/pins_derived.tcl`` from the released pins and outline
     - the released edges, order and layers, moved with each group's anchor
   * - floorplan
     - ``floorplan_parts``, ``list_part``, ``part_default``
     - west, middle, east; the lists in the middle
     - the middle band shared out from each part's area (``flow/parts.tcl``);
       the lists at the centre of the labeler's part, since against its east
       border they congested the channel's mouth into the tracker
   * - place
     - ``placement_density``
     - 0.62
     - the cells fill 53.7% of the flow's rows at the floorplan, with about
       6 points for spares, ties, hold cells and the tree
   * - place
     - ``spare_pitch``
     - 110 by 110 um
     - 76 groups outside the tracker region, about the released count of
       spares (40 at 150 um)
   * - place
     - ``spare_tap_anchor``, ``spare_tap_driver_spares``
     - drivers; one ``buf`` beside each A2 register's D driver
     - the isolating buffers within reach of the weak drivers that the
       near-wall comparison reads, which stand in the lists' channel
   * - revision
     - ``spare_isolate_reach``
     - 40 um
     - the patch takes an isolating buffer only this near the driver and
       nearer than the new loads; in release 1.4 one 114 um away cost 0.286 ns
   * - route
     - ``routed_leaf_spread``
     - 0.18 ns
     - early routed leaves take a delay buffer: the driver spares left the
       routed registers spread over 0.201 ns against 0.20, and 0.187 ns
       after

Settings by stage
-----------------

``flow/settings.tcl`` holds every setting, grouped by stage. The outline comes
from ``scripts/outline.py``, which measures the synthesized netlist (standard
cells counted as their scan twins, plus the memories) and sizes the core for the
target utilization and aspect ratio on the site grid. The floorplan removes the
synthesis buffers, places the memories and pins by query (``flow/macros.tcl``,
``flow/pins.tcl``), swaps every flop for its scan twin (``flow/scan_swap.tcl``)
and builds the grid (``flow/pdn.tcl``). Placement runs a first global placement,
stitches the chains by location (``flow/scan_stitch.tcl``), places again with
timing, buffers the scan enable, resets and wide nets with ``repair_design``,
repairs setup and legalizes. Timing at this stage uses ideal clocks.

A level can plan the buffer trees of chosen nets itself (``planned_trees`` in
its settings). The 133.3 MHz grade ``ptk_133`` does so for the core reset after
its scan bypass and for ``scan_en``, and the released level leaves both to
repair. The step runs after timing-driven placement and before
``repair_design`` (``flow/buffer_tree.tcl``). It takes out the repeaters that
placement already put on the net and splits the sinks by location into groups
of at most eight, the fanout limit of the cell Liberty, halving each set across
its wider side. A buffer is placed at the centre of each group, and the buffers
are grouped in the same way, level by level, up to one buffer beside the
driver. A branch longer than 400 um gets evenly spaced repeaters, because repair
reports the far end of a longer reset wire as one that switching neighbours
could flip. The tree's buffers and the nets that they drive are kept
(``set_dont_touch``), so the later repairs neither remove the buffers nor chain
the branches. The placement log summarizes each tree on lines that begin with
``tree:``, and ``runs/planned_trees.rst`` has the figures.

The layout reads the technology and cell LEF of the flow platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lef``), which is what the sign-off command
reads. The kit's own technology LEF names the TopMetal1 via rule
``viaTop1Array`` where the platform's names it ``viagen56``, so a DEF made with
the kit's LEF does not read at sign-off.

Every stage from the floorplan on times two corners, the slow one
(``slow_1p08V_125C``, memories at the same corner) and the fast one
(``fast_1p32V_m40C``, memories at ``fast_1p32V_m55C``, the kit's nearest).
Setup is repaired at the slow corner and hold at both.

Clock tree
----------

``flow/cts.tcl`` first gives the revision's flops room in the tree. The sinks
under each clock gate of ``u_regs`` are split west to east into leaves of at
most six under a buffer of their own, and ``u_tracker.blob_assoc`` with its five
nearest A2 registers on the same clock net forms one more leaf of six. These
buffers are kept (``set_dont_touch``). The tree builder then builds both trees
with at most eight sinks a cluster, because Liberty's fanout limit of 8 binds
clock nets on IHP, and with a skew bound of 0.08 ns so that skew is not spent
on timing. Routing adds about 0.1 ns of skew to the built tree (with a bound of
0.15 ns the registers spread 0.119 ns after the tree and 0.238 ns after
routing), so the bound leaves that room under the routed target of 0.2 ns.
In the released level's spare base that room did not suffice: the registers
spread 0.208 ns once routed, and the latest arrived at 1.998 ns against 2.0
(``runs/clock_tree.rst``). That level therefore builds leaves of at most
60 um (``cts_max_diameter``), which took a third of a nanosecond off the
insertion, and after detailed routing evens out the routed tree within
0.1 ns (``routed_clock_skew``): the layout tool's own repair of a routed tree,
which resizes and moves clock cells, reroutes the nets that it touched and
extracts, and undoes a round that worsens slack. That step is the layout hook
``ROUTED_CLOCK_HOOK`` named in ``tools/``, and ``flow/route.tcl`` stops if a
level asks for it and the hook is missing. The routed spread is then 0.162 ns
and the latest arrival 1.733 ns.

The labeler's 80 clock gates of the power release changed two things. The
tree builder then kept the released level's tree to buffers alone, which by its
own count adds 30% to the latency, and the latest register arrived at 2.30 ns
against 2.0. That level now names the buffer and inverter families that 1.3's
tree used (``cts_buffers``, passed as ``-buf_list``), and its latest register
arrives at 1.80 ns with a spread of 0.187 ns. In the 133.3 MHz grade the
routed registers spread 0.228 ns, because the builder's wire estimates left
40 routed leaves early. The routed repair that the released level uses evened
them, but it also took the memories' clock advance and moved the latest
register to 2.13 ns. The grade therefore gives a buffer (``sg13g2_buf_4``) to
each leaf whose registers arrive more than ``routed_leaf_spread`` (0.18 ns)
ahead of the latest, places the buffers with every other cell locked, and
routes the touched nets again (``flow/leaf_delay.tcl``). Its registers then
spread 0.180 ns with the latest at 1.872 ns (``runs/clock_tree.rst``).

After the tree ``clock_tree_built`` is set and the SDC is read again,
so that the port budgets count from the mean clock arrival. Repair then fixes
design rules, setup and hold, with a hold margin of 0.1 ns for the memories'
inputs, and the placement is legalized.

Routing
-------

Signals route on Metal1 to Metal5. Global routing keeps room on the crowded
lower layers (capacity reduced by 0.3 on Metal1, 0.65 on Metal2, 0.5 on Metal3
and 0.15 on Metal4 and Metal5), then timing is repaired once more on the
global route's wires and the placement legalized and rerouted incrementally.
``repair_antennas`` puts ``sg13g2_antennanp`` diodes where the rules need them.
Detailed routing follows the guides, and the rows are then filled with plain
fill cells (``sg13g2_fill_*``), because decap cells break the kit's Metal1
spacing rule. Timing of the routed layout is reported on extracted wires.
``scripts/gds_merge.py`` streams the routed DEF through KLayout with the
platform's layer map, and takes the cells' and memories' layouts from the
kit's GDS. It names the LEF files itself, because the technology file's list
counts from the DEF's folder, and fails when a placed master has no layout.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``constraints/period_LEVEL.sdc``
     - the level's core period, ``core_period``
   * - ``constraints/LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_flow.sdc``
     - the level's modes, each of which sources the period file and then the
       shared file of the mode
   * - ``constraints/clocks.sdc``
     - the functional clocks and their uncertainty, ``clk_core`` at the level's
       period
   * - ``constraints/interfaces.sdc``
     - drivers, loads and derates (``electrical.sdc``), port budgets by clock
       and interface, crossings (``crossings.sdc``) and the association loop
   * - ``constraints/func.sdc``
     - sign-off mode ``func`` and synthesis: ``scan_en`` and ``scan_mode`` held
       at 0
   * - ``constraints/shift.sdc``
     - sign-off mode ``shift``: both clocks at 40 ns, ``scan_mode`` held at 1,
       ``scan_en`` free with a tester budget, so that shift and capture paths
       are both timed
   * - ``constraints/flow.sdc``
     - the layout: the functional constraints with ``scan_en`` and
       ``scan_mode`` free, so that repair also sees the shift paths (hold in
       particular) and the reset bypass

Every crossing is bounded by its named registers, as the clocking page lists
them, with ``set_max_delay -ignore_clock_latency`` of one core period (8.5 ns
in ``ptk``, 7.5 ns in ``ptk_133``, and 8.0 ns from the reset pins in both) and
``set_false_path -hold``. The association loop (``u_tracker`` ``claimed`` and
``valid`` back to themselves) has a ``set_max_delay`` of half the period
(4.25 ns or 3.75 ns), which keeps room for a later term in the allocation
condition. It is a tighter bound, not a relaxation.
``flow/loop.tcl`` reports the loop after each stage (``loop:`` lines in the
stage logs, ``*_loop.rpt`` in the build folder).

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - what fails it
   * - ``check-flow``
     - an unconstrained endpoint or unclocked register (``check_setup``), an
       illegal placement, a memory that is not fixed, outside the core, off the
       5 nm grid or closer than 40 um to another, a supply pin on no net, a
       supply grid that ``check_power_grid`` finds open, a port above Metal5,
       the association loop over its bound, and any SDC line that matched
       nothing or any error in the stage logs
   * - ``check-floorplan``
     - the settings against the plan (utilization, aspect, halo, spacing, chain
       count and length, layers), the outline, memory rows and orientation,
       standard cells inside a halo, pin sides and layers, and the chains traced
       from each ``scan_in`` to its ``scan_out`` (length, balance, clock, last
       flop not a synchroniser's first stage, every scan flop on a chain)
   * - ``check-layout``
     - the routed DEF against the floorplan items of ``check-floorplan`` and
       the frozen outline; the clock arrival at the registers of each clock
       on the routed and extracted layout (spread and latest arrival against
       the settings' targets); the synthesized cell count against the planned
       43,100
   * - ``scan-shift-routed``
     - the scan shift simulation of ``scan-shift`` on the routed netlist
       (``route.v``), against the chains that placement stitched
   * - ``equivalence``
     - the placed netlist differs from the RTL with ``scan_en`` at 0
   * - ``early``
     - ``signoff run --early`` on the placed DEF ends with a verdict other
       than ``SIGNOFF PARTIAL``
   * - ``eco-early``
     - the same for the wall-margin revision on its synthesized netlist
       (``synth.v`` in its build folder)

Both checks print every item with its key, one line each: ``PASS``, ``FAIL``,
or ``OPEN`` for a failing item whose key stands in ``tb/pending`` (rows
``KEY reason``, keys without a colon). Only an unlisted failure fails the
target, and so does a listed key whose item passes, so that a stale row is
removed. ``check-floorplan`` also runs on
``tests/cases/floorplan_bad_settings.tcl`` (halo of 10 um, six chains, chains
of 1,351) and must fail there on ``setting_macro_halo``, ``setting_core_chains``
and ``setting_max_chain_length``. It must also fail on ``scan_chain_length``
alone for a DEF with a core chain of 1,351 flops, and on ``scan_chain_balance``
alone for one whose core chains differ by two flops
(``tests/cases/scan_chains_def.py``).
``check-flow`` was seen to fail on an open supply grid. ``flow-ci`` runs
``check-flow``, ``check-floorplan`` and ``equivalence``, about a minute in all
from a clean build folder. ``make test`` runs it for both grades.

Routed layout checks
--------------------

``check-layout`` judges the routed layout that stands in the build folder and
does not rebuild it, so it runs in about 20 s (``make gds check-layout`` builds
first). Its items print and are judged like those above.

.. list-table::
   :header-rows: 1

   * - items
     - source
     - target
   * - settings, outline, memories, pins, chains, ``routing_layers``
     - ``scripts/check_floorplan.py`` on ``route.def``
     - as ``check-floorplan``, plus ``outline_core`` (the rows span the core of
       ``outline.tcl``) and ``outline_frozen`` (die and core equal
       ``frozen_die`` and ``frozen_core``)
   * - ``clock_skew_clk_core``, ``clock_skew_clk_fabric``
     - ``flow/layout_checks.tcl``
     - spread of the registers' clock arrival at most 0.2 ns, late arrivals at
       the slow corner and early ones at the fast corner
   * - ``clock_insertion_clk_core``, ``clock_insertion_clk_fabric``
     - ``flow/layout_checks.tcl``
     - latest register arrival at the slow corner at most 2.0 ns
   * - ``cell_count``
     - ``scripts/cell_count.py`` on ``synth.v``
     - cells other than buffers and ties (as the sign-off size check counts
       them, memories apart) within 10% of 43,100

The clock items read the routed database with propagated clocks and the
flow's extraction (``rcx_patterns.rules``), and take the arrival at each
register's clock pin. Memories are printed apart (``clock:`` line) and do not
count. ``report_clock_skew`` is printed for comparison only, because it also
pairs registers with the clock pins of the clock gates, which sit a level or
more above their registers, and so reads several times the registers' spread.
The targets and their reasons stand in ``flow/settings.tcl``.

``check-layout`` first runs ``check-layout-failures``, which must see each part
fail:

.. list-table::
   :header-rows: 1

   * - input
     - edit
     - must fail
   * - ``tests/cases/layout_bad_def.sed`` on ``route.def``
     - die 20 um wider, bank 0 turned to face south, ``s_axis_tdata[0]`` on
       the north edge, one of its wires on TopMetal1
     - ``outline_die``, ``outline_frozen``, ``memory_rows``, ``pin_sides``,
       ``routing_layers``
   * - ``tests/cases/layout_late_leaf.tcl`` (``LAYOUT_EDIT``)
     - three delay cells in front of one leaf of each clock
     - all four clock items
   * - ``tests/cases/cell_count_small.v``
     - a netlist of three logic cells, a buffer and a tie
     - ``cell_count`` at 3 cells

``scan-shift-routed`` runs ``scan-shift`` with ``NETLIST`` set to the routed
netlist and the placement log as the stitch record. The routed chains hold the
hold repair's delay cells, which the trace passes like buffers.

Spare checks
~~~~~~~~~~~~

A level whose settings list spares (``spare_masters``, so ``ptk`` alone) has
three more own checks, each run by ``make layout-checks`` or ``make
eco-own-checks`` and each seen to fail on a bad input first.

.. list-table::
   :header-rows: 1

   * - target
     - what it judges
     - seen to fail on
   * - ``spare-count`` (``scripts/spare_count.py``)
     - every spare of ``spares.tsv`` in the routed DEF, fixed, with its
       master and at its place; no spare in the DEF that the listing lacks;
       the total at most ``spare_max_cells``; prints the count by type and
       region, and the share of the logic cells
     - ``tests/cases/spares_bad_def.sed`` (a spare removed, one moved, one
       free and one unlisted) under a ceiling of 1,000
   * - ``spare-trial`` (``flow/eco/spare_trial.tcl``)
     - the wall-margin patch assigned onto the placed base's spares as the
       revision would assign it; prints the estimated setup slack of the loop
       and of the near-wall comparison, and the spares left of each type,
       overall and in the tracker region, and fails if a figure is missing or
       the patch does not fit; fails if the loop's slack is under
       ``spare_trial_loop_floor``, or if a loop spare group stands farther
       than ``spare_loop_distance`` from the driver of the loop net that the
       patch gates on it (from the nearest such driver if it takes none)
     - a spare listing without AOI21; a floor of 10 ns with the loop spares
       listed 50 um east
   * - ``eco-spare-check`` (``scripts/eco_spares_check.py``)
     - the revision against the base: spares used plus base cells rewired at
       most 300, and at least half of every spare type free, overall and in
       the tracker region
     - a revision that takes 60% of the tracker region's NAND2 spares
       (``tests/cases/spare_revision_def.py``), and one of 30 spares and 280
       rewired cells

``make picture-spares`` draws ``runs/spares.png`` from the placed DEF and the
listing. ``make LEVEL=ptk handoff-grade`` compares the base's abstract with
release 1.2's (``flow/abstract_released.lef``, made from that release's
abstract by ``scripts/freeze_abstract.py``) in footprint and pins, as
``make LEVEL=ptk_133 handoff-grade`` compares the grade's with the base's.

Every layout run takes its thread count from ``THREADS`` (default 8).

``signoff-timing`` runs the sign-off command's ``slack``, ``electrical`` and
``clocks`` checks on the routed layout. Results of the current RTL are in
``runs/``.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes for the level's
base and wall-margin revision, into ``build/ptk/handoff`` and
``build/eco/handoff`` for the released grade and into
``build/ptk_133/handoff`` and ``build/eco_133/handoff`` for the 133.3 MHz
grade (``make LEVEL=ptk_133 handoff``), from the routed files as they stand,
and then checks them. The rules stand in ``handoff.mk``. The views follow a content stamp
of ``route.odb``, ``route.def``, ``route.v`` and ``ptk.gds`` and never rebuild a
layout. Both levels take about 4 minutes on four threads, of which the
read-back below and its failing cases take about 1.5. The files are listed in
:doc:`integration`.

.. list-table::
   :header-rows: 1

   * - view
     - made by
   * - ``ptk.gds``
     - a copy of the level's merged ``ptk.gds``
   * - ``ptk.lef``
     - ``flow/handoff_abstract.tcl`` (``write_abstract_lef
       -bloat_occupied_layers``), then ``scripts/handoff_lef.py``
   * - ``ptk_CORNER.spef``
     - ``flow/handoff_extract.tcl``, one OpenROAD session for each corner
   * - ``ptk_CORNER.lib``
     - ``flow/handoff_timing.tcl``, one session for each corner
   * - ``ptk.v``
     - a copy of ``route.v``
   * - ``ptk.sdc``
     - ``scripts/handoff_sdc.py`` on the level's ``constraints/LEVEL_func.sdc``

The constraints of a level take the core period from one setting (``set
core_period`` in ``constraints/period_LEVEL.sdc``), from which the clock, the
bridge's four crossing bounds and, at half the period, the association loop's
bound and the scan ports' budget are derived. The hand-off file holds plain
numbers. ``scripts/handoff_sdc.py`` writes every sourced project file in place,
writes the value of each numeric ``set`` wherever Tcl would substitute it (not
inside braces, as in a pin name), and evaluates ``[expr {...}]`` of numbers and
``+ - * /``. It writes nothing and fails when a line still reads a variable
that no earlier line of the written file sets, or keeps an ``expr``. A file
that only sources others and sets numbers, such as ``constraints/ptk_func.sdc``
or a period file, contributes no comments. The released grade's ``ptk.sdc``
therefore holds 8.5 ns and 4.25 ns where the 133.3 MHz grade's holds 7.5 ns and
3.75 ns.

The abstract closes every layer in use over the whole die. On TopMetal1 the
block has nothing but its supply straps, and a closed layer would cover those
pins too, so ``scripts/handoff_lef.py`` replaces the TopMetal1 obstruction by
boxes that cover the die outside the supply pins, kept one TopMetal1 spacing
(1.64 um) away from them.

The parasitics are those that sign-off times with. Each corner's SPEF is
extracted from the routed DEF on fresh LEF views, so that every cut layer has
the technology LEF's resistance per cut, with the kit's nominal OpenRCX rules
(the flow's ``rcx_patterns.rules`` is the same file). The wire capacitance is
then spread by corner as sign-off spreads it: 1.12 times at the slow corner,
nominal at the typical one and 0.88 times at the fast one, with nominal
resistance at every corner. The kit's other rule files (the minimum, nominal
and maximum rules of the layout extractor) read about three times the wire
capacitance and are not used.

Each timing session loads the cell and memory Liberty of one corner only,
because with several corners loaded the fast view takes the slow delays. It
reads the cell views that sign-off reads, and the memories' fast view at
-55 C, since they have none at -40 C. The session reads the functional
constraints without ``set_driving_cell``, so that the model cannot count the
port driver into the arcs of the clock ports, reads the corner's SPEF and
writes the model. The layout tool in its present version writes the same model
with the drivers in place, and the read-back below checks at every run that
no driver is counted. The model leaves out timing exceptions that end at an
internal pin (the crossings and the association loop). None of
them touches a port, so the port arcs are not affected. The slow view's worst
setup slack and the fast view's worst hold slack agree with sign-off's within
1 ps on both levels (``runs/handoff.rst``).

``make handoff`` fails unless every item of ``scripts/check_handoff.py``
passes:

.. list-table::
   :header-rows: 1

   * - items
     - rule
   * - ``lef_size``
     - the abstract's size equals the routed DEF's die
   * - ``lef_pins``
     - the abstract's pins are exactly the DEF's ports, with the same
       direction and use
   * - ``lef_signal_layers``
     - every signal pin has shapes, all on Metal1 to Metal5
   * - ``lef_supply_pins``
     - ``VDD`` and ``VSS`` have shapes on TopMetal1 only
   * - ``lef_obstructions``
     - Metal1 to Metal5 are each closed over the whole die
   * - ``lef_supply_open``
     - TopMetal1 is obstructed, and no obstruction box overlaps a supply pin
   * - ``lib_cell_CORNER``, ``lib_pins_CORNER``, ``lib_clocks_CORNER``
     - one cell ``ptk``, with every signal port of the DEF and its direction,
       ``clk_core`` and ``clk_fabric`` marked as clocks
   * - ``lib_corner_CORNER``
     - the nominal voltage and temperature are those in the file name
   * - ``lib_corner_order``
     - the latest clock-to-output value rises from fast to typical to slow
   * - ``spef_nets_CORNER``
     - the design is ``ptk`` and every routed DEF net with two or more
       connections has a ``*D_NET``
   * - ``spef_corners``
     - each slower corner's SPEF carries more than 1% more wire capacitance
       than the next faster one, its ``*C_UNIT`` counted
   * - ``lef_base``
     - the revision's abstract equals the base's line for line
   * - ``lef_grade_footprint``, ``lef_grade_pins``
     - ``make LEVEL=ptk_133 handoff-grade`` only: the grade's abstract has the
       released grade's ``CLASS``, ``FOREIGN``, ``ORIGIN``, ``SIZE``,
       ``SYMMETRY`` and ``SITE``, and the same pins with the same direction,
       use, layers and rectangles
   * - ``netlist_ports``, ``netlist_cells``
     - module ``ptk`` with exactly the DEF's signal ports and directions, and
       exactly its placed instances and masters (fill included)
   * - ``sdc_lines``, ``sdc_clocks``
     - the file equals what ``scripts/handoff_sdc.py`` writes from the level's
       committed functional constraints, and creates both clocks

Another grade of the block takes the released grade's place in the chip.
``make LEVEL=ptk_133 handoff-grade`` compares the grade's abstract with
``build/ptk/handoff/ptk.lef``, which ``make handoff`` writes, once the views of
both grades exist. Obstructions and antenna figures belong to the routing
inside the block and may differ. Before the comparison, the target sees it
fail on a copy of the grade's abstract with ``s_axis_tvalid`` moved 0.84 um
along its edge (``tests/cases/handoff_moved_pin.py``), compared with the
unmoved abstract so that the move is the only difference, and on the spoilt
copy of ``tests/cases/handoff_bad_lef.sed`` against the released abstract.

The views are then read back at every corner. ``scripts/handoff_readback.py``
writes a wrapper module ``ptk_wrapper`` that holds one instance ``u_ptk`` of
``ptk`` and brings each of its ports out under the same name, from the
port list of ``ptk.v``. ``flow/handoff_readback.tcl`` runs two sessions a
corner. The flat one loads the routed database with the corner's SPEF and the
cell and memory Liberty of the timing session. The other loads the abstract,
the corner's timing model and the cell Liberty, and links the wrapper. Both
read ``ptk.sdc`` as the chip would see it, with two changes:

- The port budgets count from the clock's edge at the port, not from the
  mean arrival at the block's registers, because the wrapper holds no register
  of the block to refer to (``clock_tree_built`` is 0 while the file is read).
- The reset pins' bound of 8.0 ns that ignores clock latency is left out on
  both sides, since a model arc includes the block's clock tree. The reset pins
  are timed by their recovery checks instead. The wrapper also leaves out the
  lines that name the block's own pins.

The port drivers, loads, clock uncertainty and derates stay as they are. The
flat side therefore reads the drivers that the timing session leaves out,
because the wrapper, like the chip, puts a driver in front of every pin. The
cell derate reaches the model's instance, whose clock-to-output arcs are
nominal. Each session writes the worst slack of every port for each data edge,
clock, clock edge and check, setup or hold. The wrapper session also writes
the clock's arrival at the model's clock pins, which is the delay of the
wrapper's own driver.

.. list-table::
   :header-rows: 1

   * - items
     - rule
   * - ``readback_pins_lef``, ``readback_pins_CORNER``
     - the abstract's signal pins and each model's pins equal the netlist's
       ports bit for bit in name and direction, each model's buses have the
       netlist's range, and the supply pins of abstract and model agree
   * - ``readback_paths_CORNER``
     - both sides time the same port paths, with at least one setup and one
       hold path
   * - ``readback_slack_CORNER``
     - every port path's slack through the model is within 10 ps or 1% of its
       clock's period, whichever is larger, of the flat slack (85.0 ps on
       ``clk_core`` in ``ptk``, 75.0 ps in ``ptk_133``, 166.7 ps on
       ``clk_fabric``)
   * - ``readback_driver_CORNER``
     - for each clock, the median difference of its input and of its output
       paths, setup and hold, is below half the delay of the wrapper's driver
       at the model's clock pin

A driver counted twice would move every path of its clock by about that delay,
which lies within the slack bound of ``clk_core``. The comparison also prints
the worst difference with the model's instance taken out of the cell derate,
as a note.

Before that, ``handoff-check-failures`` must see each check fail:

.. list-table::
   :header-rows: 1

   * - input
     - must fail
   * - ``tests/cases/handoff_bad_lef.sed`` on ``ptk.lef`` (size changed,
       ``s_axis_tvalid`` removed, the Metal2 obstruction moved to another
       layer)
     - ``lef_size``, ``lef_pins``, ``lef_obstructions``
   * - the abstract before TopMetal1 is opened (``ptk_abstract.lef``)
     - ``lef_supply_open``
   * - ``tests/cases/handoff_bad_liberty.sed`` on the typical view (the
       first ``clock : true`` removed), and the slow view given as the fast
       one
     - ``lib_clocks_typ_1p20V_25C``, ``lib_corner_fast_1p32V_m40C``,
       ``lib_corner_order``
   * - ``tests/cases/handoff_bad_spef.sed`` (one net removed)
     - ``spef_nets_slow_1p08V_125C``
   * - the slow SPEF given as the fast one
     - ``spef_corners``
   * - the spoilt abstract against the base's (revision only)
     - ``lef_base``
   * - ``tests/cases/handoff_bad_netlist.sed`` (an input turned into a wire,
       one fill cell removed)
     - ``netlist_ports``, ``netlist_cells``
   * - ``tests/cases/handoff_bad_sdc.sed`` (last line removed)
     - ``sdc_lines``
   * - ``tests/cases/handoff_bad_pins.sed`` on the slow model (``scan_out[8]``
       removed, ``m_axis_tready`` made an output)
     - ``readback_pins_slow_1p08V_125C``
   * - the spoilt abstract of ``tests/cases/handoff_bad_lef.sed``
     - ``readback_pins_lef``
   * - ``tests/cases/handoff_bad_arc.py`` on the slow model (late
       clock-to-output arc of ``m_axis_tvalid`` 20% longer), read back
     - ``readback_slack_slow_1p08V_125C``
   * - ``tests/cases/handoff_driver_twice.py`` on the slow model (55 ps added
       to the clock path of ``clk_core``), read back
     - ``readback_driver_slow_1p08V_125C``
   * - an empty file in place of the slow model's paths
     - ``readback_paths_slow_1p08V_125C``

Sign-off
--------

``make signoff`` runs the whole chain from a clean checkout as plain make
steps, and stops at the first that fails. It first checks the prerequisites and
runs the checks of the RTL, which every level shares (``model-test``,
``trace-check``, ``trace-history`` and ``survivor-proof``). It then runs the
chain of each level side by side, each in a make of its own with its log in
``build/signoff/LEVEL.log``. For the base a chain writes the level's design
description, builds the layout (``gds``), runs the checks of the layout
(``check-flow``, ``check-floorplan``, ``equivalence``, ``check-layout``,
``scan-shift``, ``scan-shift-routed`` and ``xcheck``) and then ``signoff run
signoff/LEVEL.toml``. For the revision it builds the patched layout
(``eco-gds``), runs its own checks (``eco-own-checks``: ``eco-trace-check``,
``eco-check-layout``, and the scan shift and four-state check on the
revision's routed netlist and RTL) and then ``signoff run
signoff/LEVEL_eco.toml``. Last, ``make handoff`` builds and checks the
hand-off views of both. The sign-off runs use eight jobs and write to
``build/signoff/LEVEL`` and ``build/signoff/LEVEL_eco``. Once both chains have
passed, ``make LEVEL=ptk_133 handoff-grade`` compares the grade's abstract with
the released grade's (:doc:`integration`).

Since release 1.5 the whole sign-off builds three levels, ``ptk``,
``ptk_133`` and ``ptk_compact``, each with its revision, so six sign-off runs.
A run takes about 13 GB, so each waits for one of three slots
(``SIGNOFF_SLOTS``, ``scripts/signoff_slot.py``): at most three stand at once,
in effect two waves of three. Each run's peak memory (its processes'
proportional set size, and the machine's memory and swap in use, sampled every
5 s) is written beside its log in ``build/signoff/NAME.memory.txt``. In the
release run of 1.5 the six runs peaked at 11.9 to 14.4 GB of their own
processes and the machine at 33.6 GB in use, with no swap
(``runs/release.rst``). The
compact derivative has its own abstract, so ``handoff-grade`` compares only
``ptk`` and ``ptk_133``.

``make signoff`` records the figures in ``runs/signoff.csv`` (``--record``).
``make release`` runs the same chain with ``--release`` in place of
``--record``, so that the ``record`` check compares every run with the
committed figures. No own check may leave an item open, and the open list
``tb/pending`` holds no row. In the fourth whole run (commit cdc009d,
``runs/signoff.rst``), made before the levels were introduced, the released
grade's layout took about a minute, its own checks about nine, the two
sign-off runs 42.7 and 37.3 minutes and the chain 87.7 minutes. The release
run took 46.7 minutes (commit 6f62f7d, ``runs/release.rst``). In the seventh
whole run (clean clone of 5bc835b) both grades' chains with the spare base
took 108 minutes beside other runs, and the release of 1.3 took 66.1 minutes
(commit 324a172).

Wall-margin revision
--------------------

``make eco-src`` copies the frozen sources into the revision's build folder
(``build/eco/src``, or ``build/eco_133/src`` for the 133.3 MHz grade) and
applies ``eco/rtl.patch`` and ``eco/tb.patch``. ``make eco-synth`` synthesizes
the copy, ``make eco-layout`` applies the change to a copy of the grade's
routed base database (``scripts/eco_patch.py``, ``flow/eco/``), ``make
eco-gds`` merges its GDS, and ``make eco-check`` runs the revision's frozen,
equivalence, timing and routing checks. ``make eco-check-layout`` holds the
revision's routed DEF to the floorplan, pin and chain items of the base,
compares every memory's place and orientation with the base's routed DEF
(``memory_frozen``, seen to fail on ``tests/cases/memory_moved.sed``), and
measures its clock tree and cell count. ``make eco-bench`` and ``make
eco-trace-check`` run the testbench on the patched copy. The revision is
described in ``doc/eco.rst``.
