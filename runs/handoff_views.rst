Timing views against the final netlists
=======================================

Each level hands off a Liberty view at SS, TT and FF, which the level above
times it by: the partition's views time the eight partitions in the top, and
the top's views are what the chip sees of the arbiter. Each view is written
from the routed database with its extracted parasitics, one corner a session,
from the level's ``abstract.sdc``. That file holds the functional clocks,
uncertainty, derates and exceptions without the driving cell, which the
writer would otherwise count into every arc. The partition's holds no case
analysis, so its views carry the scan paths as well. The top's reads
``func.sdc`` with the board's driver and load set aside, and its views are
those of functional mode.

``make view-check`` holds every arc of each view against the same paths
timed on the level's final netlist with its SPEF, at each corner. ``make
handoff`` runs it after filling ``build/handoff/harq_part`` and
``build/handoff/harq_top``, and fails on its verdict.

Method
------

The netlist is timed by ``scripts/timing/views.tcl`` under the view's own
constraints, with the clocks propagated. Port delays, drivers and loads are
left out, as the view's writer leaves them out. Every data input is given a
zero input delay on each clock in turn, and every output a zero output
delay, and only paths launched and captured by that clock are read.

.. list-table:: Arcs compared
   :header-rows: 1

   * - arc
     - view
     - netlist, worst path of each port and edge
   * - setup
     - ``setup_rising`` constraint
     - data delay less the capture clock latency, plus the library setup time
   * - hold
     - ``hold_rising`` constraint
     - capture clock latency less the data delay, plus the library hold time
   * - late
     - ``rising_edge`` delay
     - latest arrival at the output
   * - early
     - ``rising_edge`` delay with an ``sdf_cond``
     - earliest arrival at the output

The views' checks carry the constraints' derates and their delays carry
none, since the level above derates a block's delays as its own. In the
partition's SS view, ``bist_done`` has a late delay of 394.15 ps, and its
netlist path takes 413.41 ps with the 5% derate and 393.72 ps without. The
checks are therefore timed with the derates and the delays without them.

Exceptions are held back while the values are taken, so that every path is
a plain check against its clock's latency, as the views' arcs are. They are
then applied to find which arcs the constraints time at all. A view must
have an arc wherever the netlist times a path, and none where it times
none: the top's ``rst_n`` and ``reg_rst_n`` have no hold arc in the view
and no timed hold path, since the constraints set hold from the reset pins
false.

Each arc is compared at three conditions, in which every input, the clocks
included, gets one slew and every output one load beyond its own wire.

.. list-table:: Conditions
   :header-rows: 1

   * - condition
     - slew at the inputs (ps)
     - load on the outputs (fF)
   * - bare
     - 0
     - 0
   * - light
     - 20
     - 3
   * - loaded
     - 40
     - 10

The view is looked up as the level above looks it up, linear between its
table points. Its load axis counts the output's own wire, and a timer adds
the view's pin capacitance to the net that the pin drives. In the top's
layout of ``views-1``, ``u_part0/job_data[92]`` drives 4.82 fF, of which
1.58 fF is the pin capacitance of the partition's view. The lookup
therefore takes the condition's load plus the pin capacitance, and bare is
the first entry of every table.

The check fails when a view promises more than the netlist gives by more
than 2 ps on any port, edge and condition: a setup, hold or late value
below the netlist's, or an early value above it. It also fails on a port
that only one side has, on an arc that only one side has, on a loaded net
without parasitics, and on an unread view or report. Both sides are timed
by the same timer from the same netlist, parasitics, libraries and derates,
so only the view's tables stand between them, rounded to 0.01 ps and read
between their points. Away from the top's occupancy release port, the views
were at most 0.6 ps optimistic at any corner and condition. The tolerance
of 2 ps is over three times that, and a quarter of the 8 ps hold
uncertainty, the smallest margin that the level above keeps on a path
through a view. ``tests/test_view_check.py``
shows the check failing on a view 5 ps short in setup and 4 ps late in its
early delay, and on a view without a port and a hold arc
(``tests/cases/views``).

Runs
----

``views-2`` read the partition's ``final`` stage (``final.v`` and
``final.spef`` after ``12_eco``, with the views written from its
``final.odb``) and the top's ``final`` stage (after ``10_eco``), laid out on
those partition views, from the working tree after ``b9e2e1c``. The top's
views were written from its ``final.odb`` by ``make top-abstract``. The
netlists' SHA-256 sums begin with ``c90c9a6e`` (partition) and ``395899e9``
(top), as the hand-off MANIFESTs list them. ``views-1`` read an earlier top
layout, the ``final`` stage from before the partition's last layout, timed
and written with the same partition views as ``views-2``. Every session ran
on four threads. The views and the check took 75 s for both levels and
three corners.

.. list-table:: Worst optimism of the views (ps), over ports, edges and conditions
   :header-rows: 1

   * - run
     - level
     - corner
     - arcs
     - setup
     - hold
     - late
     - early
     - verdict
   * - ``views-2``
     - ``harq_part``
     - SS
     - 886
     - +0.3
     - 0.0
     - -0.1
     - 0.0
     - pass
   * - ``views-2``
     - ``harq_part``
     - TT
     - 886
     - +0.3
     - 0.0
     - 0.0
     - 0.0
     - pass
   * - ``views-2``
     - ``harq_part``
     - FF
     - 886
     - +0.3
     - 0.0
     - 0.0
     - 0.0
     - pass
   * - ``views-1``
     - ``harq_top``
     - SS
     - 2,807
     - +0.7
     - **+3.0**
     - 0.0
     - 0.0
     - fail
   * - ``views-1``
     - ``harq_top``
     - TT
     - 2,807
     - +0.7
     - **+3.4**
     - 0.0
     - 0.0
     - fail
   * - ``views-1``
     - ``harq_top``
     - FF
     - 2,807
     - +0.8
     - **+3.3**
     - 0.0
     - 0.0
     - fail
   * - ``views-2``
     - ``harq_top``
     - SS
     - 2,807
     - **+2.5**
     - 0.0
     - 0.0
     - 0.0
     - fail
   * - ``views-2``
     - ``harq_top``
     - TT
     - 2,807
     - **+2.6**
     - 0.0
     - 0.0
     - 0.0
     - fail
   * - ``views-2``
     - ``harq_top``
     - FF
     - 2,807
     - **+2.7**
     - 0.0
     - 0.0
     - 0.0
     - fail
   * - ``views-3``
     - ``harq_part``
     - SS
     - 886
     - +0.2
     - 0.0
     - -0.1
     - 0.0
     - pass
   * - ``views-3``
     - ``harq_part``
     - TT
     - 886
     - +0.3
     - 0.0
     - 0.0
     - 0.0
     - pass
   * - ``views-3``
     - ``harq_part``
     - FF
     - 886
     - +0.3
     - 0.0
     - 0.0
     - 0.0
     - pass
   * - ``views-3``
     - ``harq_top``
     - SS
     - 2,807
     - **+2.2**
     - 0.0
     - -0.2
     - 0.0
     - fail
   * - ``views-3``
     - ``harq_top``
     - TT
     - 2,807
     - **+2.3**
     - 0.0
     - 0.0
     - 0.0
     - fail
   * - ``views-3``
     - ``harq_top``
     - FF
     - 2,807
     - **+2.3**
     - 0.0
     - -0.2
     - 0.0
     - fail
   * - ``views-4``
     - ``harq_top``
     - SS
     - 2,807
     - 0.0
     - 0.0
     - -0.2
     - 0.0
     - pass
   * - ``views-4``
     - ``harq_top``
     - TT
     - 2,807
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - pass
   * - ``views-4``
     - ``harq_top``
     - FF
     - 2,807
     - 0.0
     - 0.0
     - -0.2
     - 0.0
     - pass

An arc is one kind at one port against one clock. No port is missing on
either side: the partition has 454 ports and the top 1,533. Every loaded net
of both netlists carries parasitics.

The partition's views hold. Their largest optimism, 0.3 ps of setup at
``res_data[67]`` with slew, is the reading of the tables. Their late delays
come out up to 0.7 ps later than the netlist's, which is pessimistic, and up
to 1.4 ps in the top's views.

The top's views fail both times on the occupancy release port, and only
there. In ``views-2`` the setup of ``occ_data[0]`` matches without slew
and falls short with it, at every corner::

    miss: SS loaded: occ_data[0] setup rise from clk: view 43.6 ps, netlist 46.1 ps, optimistic by 2.5 ps
    miss: TT loaded: occ_data[0] setup fall from clk: view 20.6 ps, netlist 23.2 ps, optimistic by 2.6 ps
    miss: FF loaded: occ_data[0] setup rise from clk: view 6.8 ps, netlist 9.4 ps, optimistic by 2.7 ps

The netlist's worst path ends at ``u_occ_route.u_skid.out_data[0]`` at
every slew. From 0 to 40 ps of slew its setup grows by 5.6 ps at SS, and
the view's by 3.1 ps. The port's net, at 6.7 fF the heaviest behind any of
the top's inputs, turns 40 ps at the port into 58 ps at the first inverter
of the chain behind it, so the view most likely leaves out that loss. In
``views-1`` the hold of ``occ_valid`` rising was 3.0 ps short at SS in
every condition. Its worst netlist path ends at
``u_occ_route.u_skid.count[0]`` through a full adder's ``CON`` output into
its ``SN`` output. The view's value, 13.87 ps, equals that of the next
endpoint, ``count[1]``, so that path is missing from the view.

No fix was made at that time. The top's hand-off names the check's
verdict in its MANIFEST.

``views-3`` is the ``make handoff`` of the release build (commit
``5288416``, a clean checkout with the layouts ``part-route-8`` and
``top-route-11``), four threads. The partition's views pass at every
corner. The top's fail again by a similar amount, now at
``grant_data[67]`` in the loaded condition, and again on the setup of
inputs only::

    miss: SS loaded: grant_data[67] setup rise from clk: view 32.8 ps, netlist 35.1 ps, optimistic by 2.2 ps
    miss: TT loaded: grant_data[67] setup rise from clk: view -6.8 ps, netlist -4.6 ps, optimistic by 2.3 ps
    miss: FF loaded: grant_data[67] setup rise from clk: view -28.9 ps, netlist -26.6 ps, optimistic by 2.3 ps

Below the tolerance, the same inputs are optimistic by 1.0 to 1.9 ps in the
light and loaded conditions (``occ_data[6]``, ``occ_valid``,
``res2_data[0]``, ``res3_valid``), and every input matches within 0.1 ps
without slew.

The cause is the wire of each input port's own net. For ``grant_data[67]``
at SS, the view and the netlist agree on the clock's slew axis and on
every combination of the two slews once the data slew is fixed, and they
part only along the data slew: by 0, 0.23, 0.91, 1.79, 2.24 and 2.32 ps at
0, 5, 10, 20, 40 and 80 ps. Each of these equals, within 0.01 ps, the
growth of the late wire delay from the port to its one sink across its
10.77 fF net, from 5.25 ps at zero slew to 7.49 ps at 40 ps, as a slow edge
through an RC net approaches the net's full time constant. The view writer
keeps that delay at its zero-slew value and has no option that changes it,
and ``set_input_transition`` in its constraints left the written view
unchanged. Hold matches, because the early wire delay does not grow with
slew. The other four ports differ by their own nets' growth.

The top's view rule now measures, in the same session as the writer, the
growth of each data input's latest arrival at its net's sinks between 0
and 320 ps of slew (``scripts/timing/port_wire.tcl``), and adds it to the
view's setup tables along the constrained pin's transition axis
(``scripts/view_port_wire.py``, which stops on a port or table that it
cannot find). Hold tables are left as written. ``views-4`` ran the new
rule on a copy of the release build's databases, four threads. The SS
view as written was that of ``views-3`` apart from its date line. All 1,190 setup tables of
the top's inputs were given the growth at each corner, and the check
passed at SS, TT and FF with no optimism in setup, and no setup arc more
than 1 ps pessimistic. The partition's views are unchanged and pass.
Combinational arcs from inputs to outputs may lack the same delay, and
the check does not compare them, but neither level has such a path
(Combinational arcs, below).

Hand-off
--------

``make handoff`` hands off the design that ships, the partition of the last
ECO in ``ECOS`` and the top that holds it, or the frozen levels where there
is no ECO. The top's views are written from its database with that
partition's views. It copies each level's ``final.gds``, ``final.v`` and
``final.spef`` and its views into ``build/handoff/LEVEL``, with each mode's
constraints as ``signoff/LEVEL.toml`` lists them in ``sdc/``. The
constraints are copied, not flattened, with the files that they source
from their own folder, so that they read as sign-off reads them and keep
their written reasons. They still source the sign-off command's helper
from its installed place for the port budgets, and the MANIFEST says so.
Flat files, written by the timer from each final netlist with SS and FF
loaded, were tried first. A flat file fixes one reference register for the
port budgets where sign-off picks one at each corner, and at SS it moved
the top's worst functional setup slack by 5.4 ps and its worst shift hold
slack by 2.5 ps (the partition's by under 0.3 ps), so the copies were kept. A
MANIFEST written by the rule lists every file, what it is for, and its
SHA-256, and names the view check's verdict. In ``views-2`` the partition's
folder held 126 MB and the top's 454 MB. The top's ``final.gds`` in the
build then still held the earlier layout, so for this hand-off the top's
GDS was streamed by the project's GDS rule from the current ``final.def``
into a separate build folder.

Run views-5 (layouts of ``448909d``)
------------------------------------

``make handoff`` on the build of ``af0cac8`` (``part-route-8`` and ``top-
route-12``, the layouts that the clean build of ``448909d`` repeats bit for
bit) took 2.5 minutes and passed at both levels. The worst optimism equals
that of ``views-3`` for the partition (+0.3 ps of setup at TT and FF, +0.2
at SS) and of ``views-4`` for the top (0.0 ps of setup and hold at every
corner, -0.2 ps late at SS and FF), over the same 886 and 2,807 arcs a
corner::

    view check of harq_part: PASS
    view check of harq_top: PASS

Self-contained constraints
--------------------------

The copies source the sign-off command's helper, which finds the register
nearest the mean clock arrival while the constraints are read. Beside them,
each hand-off folder now holds one file for each mode and corner,
``sdc/LEVEL_MODE_CORNER.sdc``, in which that register and every other name
and number are resolved. A timing session reads the level's final netlist
and SPEF, and the copy of the mode from the hand-off folder at one corner,
as sign-off reads it (``scripts/timing/handoff_sdc.tcl``). It then writes
the constraints as read. ``scripts/handoff_sdc.py`` keeps their commands,
merges the Tcl lists of ports that the writer puts into the top's reset
exceptions into one ``get_ports``, and fails on any command, query,
variable or list that is not plain SDC. The MANIFEST names the reference
register of each file.

A second session reads the self-contained file alone, and the check
compares the two sessions at every mode and corner: the worst setup and
hold slack, the slack of the 100 worst endpoints of each, and the worst
setup and hold slack through every port, which is where the port budgets
act. Every figure must agree within 0.01 ps, the reports' resolution, and
a figure that only one side has is a miss. An endpoint at the end of one
side's list of worst endpoints may be missing from the other's, where ties
fall the other way. ``make view-check`` and ``make handoff`` fail on the
check's verdict.

``make handoff-sdc-case`` changes the latest input delay of ``grant_valid``
in the partition's ``func`` file at SS from 475 to 525 ps
(``tests/cases/handoff_sdc/wrong_input_delay.txt``), times it, and must see
the check fail on that port alone. ``tests/test_handoff_sdc.py`` holds the
check to the reports of that run, and the plain-SDC rule to a short written
file and to the project's own ``func.sdc``, which fails it.

Run views-6 (the ECO ``late_grant``)
------------------------------------

``make handoff`` ran on copies of the layouts and partition views of the
ECO ``late_grant`` (``part-eco-late_grant-3`` and the frozen top's routed
database timed with them), four threads a session. A first call, with the
rules of ``cf01f6a`` not yet committed, wrote the top's three views and ran
the view check in 3.8 minutes. The call at ``cf01f6a`` redid the
constraint sessions, their check and the MANIFESTs in 2.7 minutes. Both
levels pass both checks::

    view check of harq_part: PASS
    self-contained constraints of harq_part: PASS
    view check of harq_top: PASS
    self-contained constraints of harq_top: PASS

.. list-table:: Worst optimism of the views (ps), views-6
   :header-rows: 1

   * - level
     - corner
     - setup
     - hold
     - late
     - early
   * - ``harq_part``
     - SS
     - +0.2
     - 0.0
     - -0.1
     - 0.0
   * - ``harq_part``
     - TT, FF
     - +0.3
     - 0.0
     - 0.0
     - 0.0
   * - ``harq_top``
     - SS, FF
     - 0.0
     - 0.0
     - -0.2
     - 0.0
   * - ``harq_top``
     - TT
     - 0.0
     - 0.0
     - 0.0
     - 0.0

The self-contained files gave the copies' figures exactly: 1,086 figures a
mode and corner at the partition, and 3,214 to 3,295 at the top, none
differing. With the planted input delay the check failed on one figure::

    miss: func_SS: port setup grant_valid: copies 259.22 ps, self-contained 209.22 ps

The reference register depends on the timer and on the extraction. At SS
in ``func`` the session picks ``u_cbg_track.entry_slot[78]`` in the
partition. OpenROAD, given a copy of the same session script, the kit's
LEF and the same netlist and SPEF, picks ``u_grant_tab.slot[755]``, and
the partition's sign-off run, with its own extraction, picked
``u_fb_build.order[22]`` (its ``effective.sdc``). Timed with the
partition's self-contained file and either of those registers in its
place, the worst slack through the ports moved by up to 8.1 ps with the
first and by -7.7 to +18.4 ps with the second, while the partition's worst
setup (+31.2 ps) and hold (+42.0 ps) slack, which lie inside it, stayed as
they were. The self-contained files therefore hold this timer's budgets on
the handed-off SPEF, not sign-off's, and the figures that a chip team reads
from them can differ from the sign-off report by that much at the ports.

Combinational arcs
------------------

The view check compares no arc from an input to an output, so ``make
comb-arcs`` looks for such paths in the netlists themselves
(``scripts/comb_arcs.py``). It reads each level's final netlist and the
kit's Liberty at SS for the three thresholds, and takes an arc of a cell
wherever its Liberty has a combinational timing arc from the related pin.
A cell with an ``ff`` or ``latch`` group ends a path unless it is an
integrated clock gate, and so does every memory. Assignments join their
nets. From each input port bit it follows the nets forward and lists every
output port bit reached, with one path of cells. At the top, each
partition copy passes a path only where the partition's own netlist has
one between the same two ports. ``make handoff`` and ``make view-check``
fail on any path, because the views' arcs of such a path would go
unchecked. ``tests/test_comb_arcs.py`` shows it finding paths through
cells, an assignment, a clock gate and a block in the small netlists of
``tests/cases/comb_arcs``, and none through a register, a latch or a
memory.

On the ECO ``late_grant`` there is none at either level::

    harq_part from build/eco_late_grant/harq_part/final.v: 262 input and 192 output port bits, 40224 instances
    combinational paths from inputs to outputs of harq_part: 0
    block harq_part from build/eco_late_grant/harq_part/final.v: 0 combinational paths from inputs to outputs
    harq_top from build/eco_late_grant/harq_top/final.v: 708 input and 825 output port bits, 43147 instances
    combinational paths from inputs to outputs of harq_top: 0

The frozen top's netlist is the same file, and with the frozen partition
it also has none. Every output of the partition is driven by a buffer
from a register, and no input reaches more than a few nets before a
register. The two levels took 21 and 24 s.

Not checked
-----------

The views' clock arcs (insertion delay, minimum period and pulse width),
their output slews, pin capacitances and limits are not compared. Paths
between two clocks are not compared, because the views carry none of the
constraints' exceptions between ``clk`` and ``reg_clk``. The top's views
are of functional mode only, with ``scan_en`` and ``test_mode`` held low,
so those two pins have no arcs. The memories have a typical timing view
only, so every figure on a memory path is an estimate.
