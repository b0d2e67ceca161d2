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
repairs setup and legalizes. Timing at this stage uses ideal clocks and the
``func`` constraints.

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
       and any SDC line that matched nothing or any error in the stage logs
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

``check-floorplan`` was seen to fail on ``tests/cases/floorplan_bad_settings.tcl``
(halo of 10 um, six chains). ``check-flow`` was seen to fail on an open supply
grid. ``flow-ci`` runs ``check-flow``, ``check-floorplan`` and ``equivalence``,
about 50 s in all from a clean build folder.

Results of the current RTL are in ``runs/``. Not run yet: ``early`` passes no
DEF read, because the grid's TopMetal1 stacks use the via rule
``viaTop1Array`` of the kit's technology LEF, which the sign-off command's
copy of that LEF names otherwise. Clock tree, routing and the ``shift`` mode's
timing are not part of this flow yet.
