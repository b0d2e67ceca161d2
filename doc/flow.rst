Flow
====

The layout flow runs from the RTL to a placed database in three stages, each a
laypnr session with OpenROAD commands. ``make place`` runs all of them; a stage
is redone only when the content of its inputs changes (sha256 stamps in the
build folder), and each stage saves its database and DEF in ``build/ptk``. The
tools behind each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - script
     - output
     - time
   * - ``synth``
     - synthesis at 8.5 ns, slow corner
     - ``tools/synth.tcl``
     - ``synth.v``, ``stages/``
     - 7 s
   * - ``floorplan``
     - outline, rows, tracks, memories, pins, scan flops, power grid
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``, ``floorplan.def``
     - 1 s
   * - ``place``
     - placement, scan stitching, timing-driven placement, repair
     - ``flow/place.tcl``
     - ``place.odb``, ``place.def``, ``place.v``
     - 11 s
   * - ``cells``
     - cell count by unit
     - ``scripts/cells_by_unit.py``
     - ``cells_by_unit.txt``
     - 7 s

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

The layout reads the technology and cell LEF of the flow platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lef``), which is what the sign-off command
reads. The kit's own technology LEF names the TopMetal1 via rule
``viaTop1Array`` where the platform's names it ``viagen56``, so a DEF made with
the kit's LEF does not read at sign-off.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - file
     - use
   * - ``constraints/clocks.sdc``
     - the functional clocks and their uncertainty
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
them, with ``set_max_delay -ignore_clock_latency`` of one core period and
``set_false_path -hold``. The association loop (``u_tracker`` ``claimed`` and
``valid`` back to themselves) has a ``set_max_delay`` of 4.25 ns, half the
period, which keeps room for a later term in the allocation condition. It is a
tighter bound, not a relaxation. ``flow/loop.tcl`` reports the loop after each
stage (``loop:`` lines in the stage logs, ``*_loop.rpt`` in the build folder).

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
   * - ``equivalence``
     - the placed netlist differs from the RTL with ``scan_en`` at 0
   * - ``early``
     - ``signoff run --early`` on the placed DEF

Both checks print every item with its key, one line each: ``PASS``, ``FAIL``,
or ``OPEN`` for a failing item whose key stands in ``signoff/pending`` (rows
``KEY reason``, keys without a colon). Only an unlisted failure fails the
target, and so does a listed key whose item passes, so that a stale row is
removed. ``check-floorplan`` also runs on
``tests/cases/floorplan_bad_settings.tcl`` (halo of 10 um, six chains) and
must fail there on ``setting_macro_halo`` and ``setting_core_chains``.
``check-flow`` was seen to fail on an open supply grid. ``flow-ci`` runs
``check-flow``, ``check-floorplan`` and ``equivalence``, about a minute in all
from a clean build folder.

Results of the current RTL are in ``runs/``.
