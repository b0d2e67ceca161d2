Integration notes
=================

Timaru-PTK is one flat hardened block with top module ``ptk``. The chip places
it twice, one copy for each camera head. Both copies are identical, including
``NUM_SLOTS``.

Speed grades
------------

The block comes in two speed grades, the released ``ptk`` at 117.6 MHz and
``ptk_133`` at 133.3 MHz. Both are built from the same RTL at ``NUM_SLOTS`` =
24 and have the same outline (2,426.88 x 1,530.90 um), the same signal and
supply pins, and the same footprint and pins in their abstracts, so either
grade fits the same place on the chip. The grade changes only the clock of
``clk_core`` and the timing views. The port budgets are also the same in both
grades, so the neighbouring blocks see the same timing at the block's pins
(:doc:`specification`).

The chip chooses the grade by the ``clk_core`` frequency that its camera head
needs, and takes the views of that grade. The views of both grades name the
cell and module ``ptk``, so one chip takes the views of one grade for both
copies.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk_core``
     - sign-off configurations
     - views of the base
     - views of the wall-margin revision
   * - ``ptk``
     - 117.6 MHz (8.5 ns)
     - ``signoff/ptk.toml``, ``signoff/ptk_eco.toml``
     - ``build/ptk/handoff``
     - ``build/eco/handoff``
   * - ``ptk_133``
     - 133.3 MHz (7.5 ns)
     - ``signoff/ptk_133.toml``, ``signoff/ptk_133_eco.toml``
     - ``build/ptk_133/handoff``
     - ``build/eco_133/handoff``

Compact derivative
------------------

``ptk_compact`` is the released grade at 117.6 MHz on a smaller die, for a
chip with less room for the tracker, with its wall-margin revision
``ptk_compact_eco`` (``signoff/ptk_compact.toml``,
``signoff/ptk_compact_eco.toml``; views in ``build/ptk_compact/handoff`` and
``build/eco_compact/handoff``). Its RTL, memories, clocks, modes, port budgets
and power goal are the released grade's, and its views name the same cell and
module ``ptk``; a chip takes the views of one level for both copies.

It does not fit the released block's place. Its abstract is its own:

.. list-table::
   :header-rows: 1

   * - item
     - ``ptk_compact``
     - ``ptk`` and ``ptk_133``
   * - footprint (LEF ``SIZE``)
     - 2,177.28 x 1,360.80 um (2.963 mm2)
     - 2,426.88 x 1,530.90 um (3.715 mm2)
   * - pixel stream ``s_axis_*``, west, Metal3
     - 85.26 um lower, same order and pitch
     - about the middle of the west edge
   * - scan ports, west, Metal3
     - same places
     - above the south memory row
   * - track output ``m_axis_*``, east, Metal3
     - 85.26 um lower, same order and pitch
     - about the middle of the east edge
   * - AHB-Lite, ``clk_fabric``, ``rst_fabric_n``, north, Metal4
     - 88 pins in the released order between x 1,639.68 and 1,729.44 um
     - 88 pins between x 1,639.68 and 1,980.00 um
   * - ``clk_core``, ``rst_core_n``, south, Metal4
     - same places (x 1,619.52 and 1,658.88 um)
     - same
   * - supply pins ``VDD``, ``VSS``
     - TopMetal1 straps, 3.0 um at 75.6 um pitch, north to south over the
       smaller core
     - the same pitch over the released core

The pins keep their edges, layers and order, so the chip's routes to them
keep their sides; ``flow/pins_derived.tcl`` gives each place. The two saved
blocks of about 0.75 mm2 each are about 1.5 mm2 of a chip with two copies.

Spare cells and a revision by metal masks
-----------------------------------------

From release 1.3 the released grade's base ``ptk`` carries 1,221 spare cells
in fixed groups with their own tie cells (:doc:`floorplan`, Spare cells), and
its wall-margin revision ``ptk_eco`` rewires spares alone (:doc:`eco`). For the
chip this means:

- The base GDS of release 1.3 differs from release 1.2's in every layer: the
  spares, their ties and their diodes stand among the cells, the layout
  stages read the sign-off's cell Liberty revision, and the clock tree and
  repair are built anew. Its abstract does not differ: ``make LEVEL=ptk
  handoff-grade`` compares the base's ``ptk.lef`` with release 1.2's
  (``flow/abstract_released.lef``) in footprint and pins, and ``make signoff``
  runs that comparison. The chip's floorplan, its routing to the block's pins
  and its power connection stay as they were; the block's GDS, netlist,
  parasitics and timing models are new.
- The revision differs from the base in the wiring of Metal1 to Metal5 and
  Via1 to Via4 alone. Every cell, fill included, stands as in the base, the
  power grid's special wires and TopMetal1 and TopMetal2 are the base's, and
  the pins, outline and clock tree are frozen against it. If the wall-margin
  rule is accepted after the chip's masks are made, the revision needs new
  masks for those nine layers only, over the base's front end.
- Only ``ptk`` carries spares. The 133.3 MHz grade, ``ptk_133`` and
  ``ptk_133_eco``, is release 1.2's byte for byte, and its revision adds and
  moves cells, so it needs new base layers. A chip that may take the rule
  after its masks are made must therefore carry ``ptk`` in both places, one
  copy for each camera head, both at 117.6 MHz. A chip that takes
  ``ptk_133`` for the faster head can take the rule in that copy only with a
  new set of base masks.

Clocks and resets
-----------------

``clk_core`` runs at the grade's frequency and ``clk_fabric`` at 60 MHz in both
grades. The two are asynchronous, and the block holds every crossing between
them. Both resets may be asserted asynchronously. ``rst_core_n`` is released
inside the block through a two-stage synchroniser. ``rst_fabric_n`` must be
released synchronously to ``clk_fabric``, from a register of that clock, within
6.7 ns of its edge as the AHB inputs: it releases the bridge's fabric side
without a synchroniser, so that a transfer at the first rising edge of
``clk_fabric`` after the release is served, and the block times the release
with recovery and removal checks. Each reset must be held low for at least
three cycles of ``clk_fabric`` (50 ns). Either reset may be asserted alone,
and the behaviour of every port during and after each reset is given in
:doc:`interface`.

Software start
--------------

After the core reset the block holds ``s_axis_tready`` low. Software programs
DETECT, WINDOW, RANGE and the other fields of CTRL, then writes CTRL with
enable set. The block clears its background in 512 cycles and then accepts
frames. The first ``learn_frames`` complete frames build the background and
report no blobs.

Reference trace
---------------

The workload's reference trace, ``tests/cases/workload/trace.txt``, holds every
``m_axis`` transfer of the frozen RTL with its cycle, and ``make trace-check``
compares the testbench's transfers with it cycle for cycle. The trace
comparison across the RTL history is ``make trace-history``
(``scripts/trace_history.py`` on ``tests/cases/trace_history.txt``). It shows
that every RTL tree from d667a2a to the freeze at cc6ce64, run with the
freeze's testbench at ``NUM_SLOTS`` = 24, emits the reference trace cycle for
cycle (142 transfers, the last at cycle 262,208), as :doc:`verification`
records under "Trace comparison across the RTL history". The wall-margin
revision with its margin at 0 emits the same trace (``make eco-trace-check``).

Test
----

``scan_mode`` and ``scan_en`` must be tied low in function. In test mode both
reset synchronisers are bypassed, so the resets come straight from their pins,
and the memories are held disabled. There are nine chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 are clocked by ``clk_core`` and chain 8 by
``clk_fabric``. Shift runs at up to 25 MHz on both clocks. The two clocks stay
asynchronous in test mode, so a capture pattern must pulse only one of them;
no value is captured from one domain into the other in one pattern.

Power
-----

The block's supply pins are on TopMetal1 for the chip's TopMetal2 grid. The
static drop limit of 3% for each rail is shared between the block and the chip
grid, since their drops add. The block's own share, with ideal supplies at its
pins, is 0.072% of the supply for the released grade in the release run
(sign-off ``ir``, commit 6f62f7d, ``runs/release.rst``). The drop follows the
power, which grows with the clock, so the 133.3 MHz grade has a share of its
own, 0.082% at 50.18 mW in the sixth whole sign-off run (commit 737f744,
``runs/signoff.rst``). With the clock enables of release 1.4 the drops are
0.045% for the released grade at 21.14 mW and 0.046% for the 133.3 MHz grade
at 23.58 mW (ninth whole run, clean clone of c963c70).

Hand-off views
--------------

Both revisions of each grade are delivered, each with its own set of views
in the folders listed under `Speed grades`_. ``make handoff`` builds and checks
the released grade's two sets from the routed layouts as they stand in
``build/ptk`` and ``build/eco``, and ``make LEVEL=ptk_133 handoff`` those of
the 133.3 MHz grade from ``build/ptk_133`` and ``build/eco_133``. They are
built files and are not kept in the repository. Every set holds the same
files, with the content of its own layout.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ptk.gds``
     - the full layout, with the kit's cell and memory layouts merged in
   * - ``ptk.lef``
     - the abstract (``CLASS BLOCK``, 2,426.88 x 1,530.90 um): every signal
       pin on its Metal3 or Metal4 edge shape with antenna data, Metal1 to
       Metal5 obstructed over the whole block, ``VDD`` and ``VSS`` as pins on
       the TopMetal1 straps, and TopMetal1 obstructed elsewhere
   * - ``ptk_slow_1p08V_125C.lib``, ``ptk_typ_1p20V_25C.lib``,
       ``ptk_fast_1p32V_m40C.lib``
     - the timing model of each corner (cell ``ptk``): setup and hold of the
       inputs, clock-to-output of the outputs, pin loads and limits, timed on
       the SPEF file of the same corner
   * - ``ptk_slow_1p08V_125C.spef``, ``ptk_typ_1p20V_25C.spef``,
       ``ptk_fast_1p32V_m40C.spef``
     - the parasitics of every routed net, for flat timing (``read_spef
       -path`` with the instance name)
   * - ``ptk.v``
     - the routed netlist, with scan, clock tree, repair buffers, antenna
       diodes and fill
   * - ``ptk.sdc``
     - the level's functional constraints as committed, in one file, with the
       figures derived from the core period written as numbers

The parasitics are those of the sign-off. Each corner is extracted with
OpenRCX and the kit's nominal rules, with the technology LEF's resistance per
via cut, and the wire capacitance is then scaled by corner while resistance
stays nominal. The totals below are the released grade's. The revision's are
from the ``make handoff`` step of the whole ``make signoff`` run from a clean
checkout of commit cdc009d, and the base's from ``make handoff`` at commit
e5659e2 on the same base layout (``runs/handoff.rst``).

.. list-table::
   :header-rows: 1

   * - corner
     - wire capacitance scale
     - total wire capacitance, base
     - total wire capacitance, revision
   * - ``slow_1p08V_125C``
     - 1.12
     - 655.50 pF
     - 659.13 pF
   * - ``typ_1p20V_25C``
     - 1.00
     - 585.27 pF
     - 588.51 pF
   * - ``fast_1p32V_m40C``
     - 0.88
     - 515.04 pF
     - 517.89 pF

Each timing model is written in a session that loads only its own corner, with
the cell and memory Liberty that the sign-off reads. In the released grade the
slow models' worst setup slack and the fast models' worst hold slack, taken in
those sessions, agree with the whole sign-off runs within 1 ps on both
revisions (in the run of cdc009d, +0.7242 and +0.0604 ns against sign-off's
+0.7241 and +0.0604 ns for the base, +0.5288 and +0.0604 ns against +0.5297 and
+0.0604 ns for the revision; ``runs/handoff.rst``).

The base and revision sets of a grade differ where the revision changed the
design. The revision implements ``wall_margin`` in ``CTRL[15:12]``
(:doc:`eco`), so its netlist, GDS, parasitics and timing models are its own.
In release 1.2 the released grade's revision added 141 cells to the base and
removed 18 (``runs/eco.rst``, run of commit cdc009d); from release 1.3 it adds
and removes none, and rewires 177 spares and 7 base cells instead. Its SPEF files held 58,856 nets against the base's 58,733 in the
views of commit e5659e2, made from its first layout (``runs/handoff.rst``). The
outline, the pins and the supply straps are unchanged. ``make handoff``
compares the revision's abstract with the base's line for line (``lef_base``),
and in the released grade the two ``ptk.lef`` files are equal. Base and
revision of a grade take the same ``ptk.sdc``.

``make LEVEL=ptk_133 handoff-grade`` compares the 133.3 MHz grade's abstract
with the released grade's. Their footprints (size, origin, class and
symmetry) and their pins (names, directions, uses and every shape's layer and
rectangle) must match, while the obstructions may differ. ``make signoff``
runs it once both grades' views are built.

The chip must not route on TopMetal1 over the block, and connects its
TopMetal2 grid to the ``VDD`` and ``VSS`` straps. The port budgets in
``ptk.sdc`` are taken at the mean clock arrival of the block's registers,
through the sign-off command's ``sdc.tcl`` helper, which the file sources.

Timing the block in the chip
----------------------------

Each copy is one instance of cell ``ptk``, placed by ``ptk.lef`` and timed by
the model of the chosen grade and of the corner under analysis, with one
corner loaded in a session.
The abstract's pins, the models' pins and buses and the ports of ``ptk.v`` are
the same 189 bits with the same directions, and ``VDD`` and ``VSS`` are the
supply pins of both views. The chip reads the models as follows:

- The models contain no port driver. The chip's own cells in front of each
  input, the clock pins included, are timed by the chip, and the models' tables
  take the slew that arrives at each pin.
- The setup and hold arcs carry the block's 5% OCV derates. The
  clock-to-output arcs are nominal and take the chip's cell derate, which must
  therefore reach the ``ptk`` instances at the same 5% (``set_timing_derate
  -cell_delay`` on the design, with no exception for them). No ``-cell_check``
  derate may be set on the instances. This holds for the models of either
  grade.
- The block's clock insertion is given by the ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs of each clock pin. The budgets in ``ptk.sdc``
  hold when the chip's registers that talk to the block are clocked at the
  mean arrival of the block's registers.
- The reset pins have recovery arcs against both clocks. The block's own bound
  of 8.0 ns on the reset trees, which ignores clock latency and is the same in
  both grades, cannot be written into an arc, so the chip times reset release
  by those arcs.
- ``scan_in[8]`` shows 0.206 pF of pin capacitance, most of it a long wire to
  its first buffer. A Liberty pin carries no wire resistance, so the chip's
  driver is timed against the whole load. Through the model, setup on this pin
  is up to 48 ps pessimistic and hold up to 43 ps optimistic.
- ``ahb_haddr[1:0]``, ``ahb_hsize[2:0]``, ``ahb_htrans[0]``,
  ``ahb_hwdata[31]``, ``scan_en`` and ``scan_mode`` have no timing arc, since
  no path from them is timed in function.

``make handoff`` reads the views back at every corner of both levels. A
wrapper netlist holds one instance of ``ptk`` and brings its ports out under
the same names. The abstract and the model are timed under it with the port
drivers, loads, uncertainty and derates of ``ptk.sdc`` at the wrapper's ports,
and every port path is compared with the routed block timed flat on its SPEF
with the same constraints. Both sides count the port budgets from the clock's
edge at the port and time the resets without their bound (:doc:`flow`). In the
run recorded in ``runs/handoff.rst`` (commit 5219449), both levels of the
released grade gave the same figures:

.. list-table::
   :header-rows: 1

   * - corner
     - port paths, setup / hold
     - worst setup difference
     - worst hold difference
   * - slow
     - 355 / 352
     - -48.0 ps
     - +42.7 ps
   * - typical
     - 355 / 352
     - -39.4 ps
     - +35.1 ps
   * - fast
     - 355 / 352
     - -28.5 ps
     - +25.3 ps

In the sixth whole sign-off run (commit 737f744, ``runs/signoff.rst``) the
133.3 MHz grade's models, base and revision alike, read back as follows, again
worst on ``scan_in[8]``:

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup difference
     - worst hold difference
   * - slow
     - -66.5 ps
     - +59.7 ps
   * - typical
     - -50.9 ps
     - +45.6 ps
   * - fast
     - -34.9 ps
     - +31.3 ps

Each difference is the slack through the model minus the flat slack, and the
worst one is on ``scan_in[8]`` at every corner. Every other port agrees within
7.4 ps. The bound is 10 ps or 1% of the clock's period, whichever is larger
(85.0 ps on ``clk_core`` in the released grade, 75.0 ps in the 133.3 MHz grade,
and 166.7 ps on ``clk_fabric``). No clock pin's arcs count the port driver,
since the paths of each clock moved by at most 7.0 ps, where a driver counted
twice would have moved them by 22 to 58 ps. With the model's instance left out
of the cell derate, the outputs read up to 160 ps optimistic at the slow
corner.
