Sign-off runs
=============

Each whole run of the sign-off command is made from a clean checkout of the
named commit, with ``build/`` shared, one run at a time. The last line of
each run and its failing checks are quoted. Figures on memory paths rest on
the memories' typical-only views and are estimates.

signoff-part-1 (commit ``974c484``, partition layout part-route-3)
--------------------------------------------------------------------

The first whole run of ``harq_part``, eight cores, 57 minutes. Every check of
the layout, the decks and the timing passed but IR drop and hold at one
input::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 10 unread inputs not listed under [[allow]]
                 what = "unread_input": cfg_addr[0], cfg_addr[1], cfg_wdata[24],
                 cfg_wdata[25], cfg_wdata[26] and 5 more
    FAIL  slack        51 of 54 items passed
            fail hold/func/FF: -0.000665 ns (at least 0), res_data[21] to
                 res_lane_q[21]$_DFF_P_/D; 1 of 13584 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1301 % (at most 1), 7.91 mV at u_mem_jobq.u_regfile
            fail drop/VSS: 1.0941 % (at most 1), 7.66 mV at u_mem_jobq.u_regfile
    FAIL  mutants      1 of 2 items passed
            fail all: 53.333 % (at least 85), 16 of 30 caught
    SIGNOFF FAIL harq_part (not signed off): 23 passed; failed: mutants,
            structure, ir, slack, record

The fixes, in commit ``d56ec8a`` and the one before:

- The unread inputs are the byte offset of the register address and the top
  byte of the write data, which no word-aligned register of at most 24 bits
  reads. They are listed under ``[[allow]]`` with that reason.
- The routed repair read +5.2 ps of hold where sign-off read -0.7 ps. Hold is
  now padded to 20 ps on the global routes.
- The job queue draws its 3 mW through M4 pins that met only the core's M5
  straps at a 5.4 um pitch. M5 straps now stand over each memory at a fifth
  of that pitch.
- The partition's bench entry ran only the workload, so a mutant in the
  partition met one test. It now runs all twelve runs.

DRC ran on 36 of the die's 133 windows and passed, with its markers in the
rules that stock blocks break as well. LVS, routing, grid, equivalence with
the synthesized netlist and the RTL, crossings, gate-level runs, power and
every timing check but the one hold item passed.

signoff-part-2 (commit ``d56ec8a``, part-route-4)
--------------------------------------------------

.. code-block:: text

    PASS  ir           2 of 2 items passed
    PASS  slack        54 of 54 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    figures: ... setup_slack_ns=0.030527 hold_slack_ns=0.012771 power_mw=25.044
    SIGNOFF FAIL harq_part (not signed off): 26 passed; failed: mutants

Every check but the mutant draw passed. The seven survivors are listed in
the mutants record and in ``signoff/pending``. The layout of this run was
replaced before the top was routed on it, because the partitions' hold
padding left the top's scan inputs 22 ps short (see
``doc/partition_budgets.rst``).

signoff-part-3 (commit ``88bc05d``, part-route-5)
--------------------------------------------------

The layout that the top is built on. Eight cores, 36 minutes.

.. code-block:: text

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 133 windows; --seed draws others
            note: 16885 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    figures: ... cell_area_um2=5852.9 power_mw=24.95 setup_slack_ns=0.037426
             hold_slack_ns=0.015247
    SIGNOFF OPEN harq_part (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at SS
     - +37.4 ps
   * - hold slack, worst (``mbist`` at FF)
     - +15.2 ps
   * - static IR drop (limit 1%, the partition's share)
     - 0.44% (3.07 mV)
   * - DRC, router violations
     - 0 and 0 (16,885 markers in the rules that stock blocks break)
   * - power on the workload (memories at 3 mW each)
     - 24.95 mW, of which 18.0 mW memories
   * - gate-level bench runs
     - 24 of 24 (synthesized and final netlists, four starts each)

The only open check is the partition's mutant draw, which stands in
``signoff/pending``.

signoff-top-1 (commit ``70239b4``, top-route-5 on part-route-5)
----------------------------------------------------------------

The first whole run of ``harq_top``, stopped after 20 minutes once its LVS
and crossing checks had failed, so that a second run could start with the
fixes:

.. code-block:: text

    FAIL  structure    4 of 6 items passed
            fail constant_output: 15 constant outputs not listed under [[allow]]
                 what = "constant_output": fb_data[49], fb_data[50], ...
            fail unread_input: 110 unread inputs not listed under [[allow]]
                 what = "unread_input": grant_data[79], occ_data[19], ...
    PASS  bench        16 of 16 items passed
    PASS  gatesim
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 8 cells differ between the GDS and the database:
                 u_part0 (harq_part) is not at its place in the GDS, ...
    FAIL  crossings    7 of 11 items passed
            fail reset/rst_n: rst_n reaches u_part0.rst, which is no flip-flop, ...
            fail qualified/u_reg_if.acc_write*: ... matches no crossing

- The unread inputs and constant outputs are the formats' reserved bits,
  now listed under ``[[allow]]``.
- The GDS held no partition: the streaming script re-pointed a copy of
  each partition instance and then deleted the placeholder with the
  instances. It now re-points the instances themselves and checks their
  count against the DEF.
- The qualified crossing named the register port's held registers by an
  old name (``acc_*`` for ``access_*``).
- Synthesis merged the test-mode reset bypass into the OA222 that drives
  each partition's ``rst`` from the reset pipeline, and the crossing search
  cannot rule out its ``rst_n`` input. With ``test_mode`` at 0 the pipeline
  alone drives the pin, so the path is listed as scheme ``other`` with that
  reason, which sign-off prints as not verified. A bypass cell kept apart
  behind a wrapper would let the search prove it; that is an RTL change
  after the freeze and is not made.
- The last flop of one top scan chain is a register port flop that drives
  its ``scan_out`` pin, which the search reports as a crossing into ``clk``.
  It is listed as ``other``, since the pin carries data only in scan shift.

signoff-top-2 (commit ``a2869e3``, top-route-5 on part-route-5)
----------------------------------------------------------------

The whole run of ``harq_top`` with the fixed GDS and crossing entries, ten
cores, 2 hours 40 minutes, of which DRC took an hour:

.. code-block:: text

    PASS  structure    6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim
    PASS  mutants      2 of 2 items passed
    PASS  lvs
    FAIL  drc          3 of 4 items passed, 3668 s
            fail rule/M6.W.2: 866 of 'Max. vertical width of M6 : 640nm' at
                 (353.77, 9.51) in harq_top, (359.17, 9.51) in harq_top,
                 (353.58, 14.94) in harq_top and 863 more; stock blocks have none
            note: the deck ran on 323 of the die's 1612 windows
            note: 209904 markers lie in 14 rules that stock blocks break too
    PASS  grid
    PASS  parasitics
    FAIL  electrical   16 of 19 items passed, 5045 s
            fail slew/func/SS: 14 pins over; worst _30027_/A1 0.4301 ns (at most 0.32)
            fail slew/shift/SS: 14 pins over; ...
            fail slew/mbist/SS: 14 pins over; ...
    PASS  slack        54 of 54 items passed, 5048 s
            note: timed by the project's Liberty views as given, not flat: harq_part
    PASS  corners      14 of 14 items passed
    PASS  crossings    13 of 13 items passed
    PASS  macros
    PASS  placement
    PASS  power
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    OPEN  levels       0 of 1 items passed
            fail harq_part: build/signoff/harq_part/report.json says OPEN
                 [open: listed at the block's level]
    figures: ... power_mw=215.96 setup_slack_ns=0.072046 hold_slack_ns=0.009099
    SIGNOFF FAIL harq_top (not signed off): 27 passed; failed: drc, electrical;
            open: levels

IR drop is 0.69% (4.8 mV) against the top's 2% share, fed at the bump points
of the mesh; power is 216 mW on the workload, 199.6 mW of it in the eight
partitions, whose memories count at 3 mW each. The levels count 293,454 logic cells.

Worst setup in ``func`` at SS is +72.0 ps and worst hold +9.1 ps at FF.

The M6.W.2 markers lie 5.4 um apart along the strip, at the crossings of
the strip's M5 straps with the 1.6 um M8 mesh. pdngen stacks vias from M5
to M8 there, and their M6 pads take the height of the M8 strap, against
the deck's 640 nm limit for M6 across its direction. The partition's grid,
which stops at M6, has no such pad. The slew misses are one net: an INVx1
drives the inverted ``test_mode`` to the reset bypass gates of all eight
partitions along the strip, and the top's layout times ``test_mode`` as a
constant, so its repair never sized that net. Both are listed in
``signoff/pending``; neither has been mended and run again.

signoff-part-4 (commit ``b9e2e1c``, part-route-7)
--------------------------------------------------

The partition rebuilt from synthesis at ``b9e2e1c``, with the layout margin
of 60 ps on the memory paths, twelve cores, 30 minutes:

.. code-block:: text

    PASS  mutants      2 of 2 items passed
            note: survivor 4 (all): rtl/mbist_eng.sv:134: bit 1 of a constant inverted in 'if (rst) begin'
            note: survivor 23 (all): rtl/fb_build.sv:121: rst_q stuck at 0 as the condition of 'fb_valid <= 1'b0;'
            note: survivor 24 (all): rtl/ready_list.sv:86: the value after 'end else if (insert[i]) begin' inverted
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    figures: ... synth_cells=32931 die_area_um2=11325 power_mw=24.747 setup_slack_ns=0.032382
            hold_slack_ns=0.01835
    SIGNOFF PASS harq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It is the first SIGNOFF PASS of the partition, but not of the frozen
outline: the floorplan had derived the outline again from the new
synthesis, whose area the memory margin had moved from 4,764 to 4,749 um2,
and laid the partition out at 61.776 x 183.33 um. The outline of the
freeze (62.208 x 182.52 um) is now a committed setting, and the run from a
clean checkout lays the partition out on it again.

signoff-part-5 (commit ``bffc652``, part-route-8, clean checkout)
-------------------------------------------------------------------

The first run of ``make signoff`` from a clean checkout with an empty
``build/``, eight cores. The partition was laid out on the frozen outline
and passed in 30 minutes:

.. code-block:: text

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 133 windows; --seed draws others
    PASS  ir           2 of 2 items passed
            drop/VSS: 0.438 % (at most 1), 3.07 mV at u_mem_jobq.u_regfile
    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught
    PASS  coverage     3 of 3 items passed
            lines: 100 % (at least 90), 771 of 771 covered
            branches: 99.677 % (at least 90), 309 of 310 covered
    figures: ... synth_cells=32931 die_area_um2=11354 power_mw=24.704
            setup_slack_ns=0.06487 hold_slack_ns=0.015832
    SIGNOFF PASS harq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup is +64.9 ps at SS (``u_cbg_expand.slot_q[3]`` into the ready
list) and worst hold +15.8 ps at FF. The mutant survivors are 4, 23, 24 and
25 of the draw, as in ``signoff-part-4`` with 25 added.

signoff-top-3 (commit ``bffc652``, top-route-11, stopped)
-----------------------------------------------------------

The top's run of the same ``make signoff`` was stopped ten minutes in,
because one check had already failed:

.. code-block:: text

    FAIL  coverage     4 of 5 items passed
            fail exclude/rst_ctl/test_mode_?: this exclusion matches 0 points

The exclusion matched the ``test_mode ?`` ternaries of ``rst_ctl``, which
the reset bypass change replaced by ``rst_bypass`` cells. It was removed at
``5c92982``, and the top's coverage then passed (``--only coverage``). Lock,
rebuilt, size, structure, design, equivalence, RTL, bench, gate-level
bench and placement had passed by then. The whole ``make signoff`` was
started again from a clean checkout of ``5c92982``.

signoff-part-6 (commit ``5c92982``, part-route-8, clean checkout)
-------------------------------------------------------------------

``make -j2 signoff SIGNOFF_CORES=8`` from a clean checkout with an empty
``build/``. The partition's layout came out bit for bit as in
``signoff-part-5`` (GDS SHA-256 ``09edc949``), and its run gave the same
verdict and figures: SIGNOFF PASS, 28 checks, setup +64.9 ps at SS, hold
+15.8 ps at FF, IR drop 0.438%, 24.70 mW. Its figures are the partition's
rows of ``runs/signoff.csv``.

signoff-top-4 (commit ``5c92982``, top-route-11, clean checkout)
------------------------------------------------------------------

The top's run of the same ``make signoff``, eight cores, 2 hours 17
minutes. Every check passed its own items, and the verdict was still
SIGNOFF FAIL, because the two rows that ``signoff/pending`` held for
``signoff-top-2``'s misses (``harq_top:drc:rule/M6.W.2`` and
``harq_top:electrical:slew/*``) had nothing left failing under them, and
sign-off asks for such a row to be removed. DRC ran on 323 of the die's
1,612 windows without a marker of a judged rule, the electrical check
passed 19 of 19 items, slack 54 of 54 (setup +31.7 ps at SS, hold +10.3 ps
at FF), crossings 10 of 10, levels and the eight goals. The build folder
was lost when the machine was restarted, so this record gives the run's
figures and not its lines.

The grid change removed every M6.W.2 marker and the layout constraints
that leave ``test_mode`` free removed the slew misses, so both rows were
taken out. No crossing is listed as scheme ``other`` any more. IR drop is
0.66% of the top's 2% share, power 212.9 mW, and the mutant draw caught
27 of 30 and 18 of 20 (survivors 16, 20, 25, 96 and 98). The die is
155,336 um2 at an aspect ratio of 2.464. The top's rows of
``runs/signoff.csv`` are this run's figures. The project's scripts passed
on the same build (gate-level runs ``gate-3``, flat timing ``flat-5``,
memory path slack +118.8 ps, SLVT 3.7% and 10.9%).

release-part-1 (commit ``5288416``, part-route-8, clean checkout, release bars)
---------------------------------------------------------------------------------

The release build: ``make -j2 signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` from a clean checkout with an empty ``build/``.
A release run compares its figures with the committed record instead of
writing one, so it was judged against the rows of ``signoff-part-6`` and
``signoff-top-4``, whose layouts this build repeats bit for bit (partition
GDS ``09edc949``, top GDS ``43c5ba9f``). The partition passed in 30
minutes:

.. code-block:: text

    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 133 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  record       22 of 22 items passed, 0 s
    figures: ... synth_cells=32931 die_area_um2=11354 power_mw=24.704
            setup_slack_ns=0.06487 hold_slack_ns=0.015832
    SIGNOFF PASS harq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true``. The figures equal ``signoff-part-6``'s.
The mutant survivors are 4, 23, 24 and 25 of the whole draw and 98 and 105
of the control draw, 105 being the change on the ready list's tie flop of
entries 0 and 4 that ``mutants-part-2`` numbered 104 (``runs/mutants.rst``).

release-top-1 (commit ``5288416``, top-route-11, clean checkout, release bars)
--------------------------------------------------------------------------------

The top's run of the release build, eight cores, 70 minutes. It is the
first SIGNOFF PASS of ``harq_top``:

.. code-block:: text

    PASS  crossings    10 of 10 items passed, 1023 s
    PASS  mutants      2 of 2 items passed, 1121 s
    PASS  drc          3 of 3 items passed, 1839 s
            note: the deck ran on 323 of the die's 1612 windows; --seed draws others
            note: 194988 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  electrical   19 of 19 items passed, 2569 s
    PASS  slack        54 of 54 items passed, 2570 s
    PASS  ir           2 of 2 items passed, 2762 s
    PASS  clocks       24 of 24 items passed, 3934 s
    PASS  routing      6 of 6 items passed, 4226 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    figures: ... synth_cells=27943 die_area_um2=1.5534e+05 power_mw=212.89
            setup_slack_ns=0.031706 hold_slack_ns=0.010257 die_aspect=2.4637
    SIGNOFF PASS harq_top: 31 passed; not applicable: frozen, antenna, faults

.. list-table:: Worst slack of ``release-top-1`` (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``func``, ``mbist``
     - +31.7 (``scan_in[47]`` to ``u_part6/scan_in[5]``)
     - +325.4
     - +26.7
     - +10.3 (inside ``u_reg_file``)
   * - ``shift``
     - +3,751
     - +4,209
     - +26.7
     - +10.3

The worst setup path in ``func`` is a scan input, which that mode times
with ``scan_en`` free at the 800 MHz clock. IR drop is 0.64% on VDD and
0.66% on VSS (4.62 mV) against the top's 2% share, at the bump points of
the mesh. Power is 212.9 mW on the workload at TT. The mutant draw caught
27 of 30 with one more proved equivalent, and 18 of 20 in control logic;
the survivors are 16, 20, 25, 96 and 98 (``runs/mutants.rst``). Coverage
is 99.8% of lines and 99.1% of branches. No crossing is listed as scheme
``other``. Its figures equal those of ``signoff-top-4`` in the record.

``make signoff`` ended with exit 0: the project's scripts passed on the
same build (gate-level runs at SS and FF, flat timing, clock figures,
memory path slack +118.8 ps, SLVT 3.7% and 10.9%), and ``make docs
docs-check`` held the scan chain and BIST maps against its gate-level
runs. The commit is tagged ``v1.0``.

release-part-2 (commit ``448909d``, part-route-8, clean checkout, release bars)
---------------------------------------------------------------------------------

The build of release 1.1: ``make -j2 signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` from a clean checkout with an empty ``build/``,
judged against the committed rows of ``signoff-part-6`` and
``signoff-top-4``. The partition's GDS is release 1.0's bit for bit
(``09edc949``), and its run passed with the figures of ``release-part-1``
in 48 minutes, on a machine that also ran the top's layout and the DRC
seeds:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 2318 s
    PASS  power        3 of 3 items passed, 2602 s
    PASS  ir           2 of 2 items passed, 2769 s
    PASS  gatesim      24 of 24 items passed, 2784 s
    PASS  mutants      2 of 2 items passed, 2888 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS harq_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

release-top-2 (commit ``448909d``, top-route-12, clean checkout, release bars)
--------------------------------------------------------------------------------

The top's run of the release build, eight cores, 156 minutes on a machine
that also ran the project's scripts and DRC seeds. Its layout is the build
of ``af0cac8`` bit for bit (GDS ``59ad65ca``), in which the ECO stage set
the partitions' clock feeds by measured trials (``runs/top_closure.rst``):

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1498 s
    PASS  lvs          7 of 7 items passed, 1522 s
    PASS  crossings    10 of 10 items passed, 1973 s
    PASS  power        4 of 4 items passed, 3769 s
    PASS  drc          3 of 3 items passed, 4201 s
            note: the deck ran on 323 of the die's 1612 windows; --seed draws others
            note: 194993 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 6410 s
    PASS  electrical   19 of 19 items passed, 6671 s
    PASS  slack        54 of 54 items passed, 6674 s
    PASS  clocks       24 of 24 items passed, 8964 s
    PASS  routing      6 of 6 items passed, 9348 s
    PASS  record       24 of 24 items passed, 0 s
    figures: ... cell_area_um2=5927 wire_length_um=8.974e+05 power_mw=212.91
            setup_slack_ns=0.033521 hold_slack_ns=0.014261 die_aspect=2.4637
    SIGNOFF PASS harq_top: 31 passed; not applicable: frozen, antenna, faults

.. list-table:: Worst slack of ``release-top-2`` (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``func``, ``mbist``
     - +33.5 (``scan_in[45]`` to a scan input of ``u_part6``)
     - +310.6
     - +31.3
     - +14.3 (inside ``u_fb_merge``)
   * - ``shift``
     - +3,751
     - +4,209
     - +31.3
     - +14.3

Against ``release-top-1``, setup moved from +31.7 to +33.5 ps and hold at
FF from +10.3 to +14.3 ps, the second from the routed repair's hold margin
of 12 ps. Cell area grew from 5,906 to 5,927 um2. The release compares with
the rows of ``signoff-top-4``, and every figure lies within the 2% that it
allows, so the record was not written again. IR drop is 0.64% on VDD and
0.66% on VSS (4.62 mV) against the top's 2% share, and power 212.9 mW.
The mutant draw caught 27 of 30 with one more proved equivalent and 18 of
20 in control logic, with the survivors of ``release-top-1``. Coverage is
99.8% of lines and 99.1% of branches.

``make signoff`` ended with exit 0: the project's scripts passed on the
same build (gate-level runs ``gate-4``, flat timing with the figures of
``flat-6``, memory path slack +118.8 ps, SLVT 3.7% and 10.8%), and ``make
docs docs-check`` held the scan chain and BIST maps against its gate-level
runs (``SCAN MAP PASS: 64 chains``). The commit is tagged ``v1.1``.

harq_part_new_data and harq_top_new_data (commit ``1906353``)
-------------------------------------------------------------

The sign-off runs of the ECO ``new_data``, each with its own configuration,
gave SIGNOFF PASS at both levels (29 and 31 checks) on the frozen layouts
with the ECO made on copies of them. Their excerpts and figures are in
``runs/eco_new_data.rst``.

DRC windows beyond the sampled run
----------------------------------

The DRC check reads its deck on a sample of 10 um windows, 36 of the
partition's 133 and 323 of the top's 1,612, and ``--seed`` draws others.
Each further seed ran ``signoff run --only drc --seed N`` on the release
build's GDS (partition ``09edc949``, top ``43c5ba9f``), with its own
``--out``, two or three threads each, beside the release runs.
``scripts/drc_windows.py`` reads the window GDS files that each run leaves
and lists the windows drawn by the given runs together, and the windows
that none drew.

.. list-table::
   :header-rows: 1

   * - level
     - runs
     - windows covered together
     - markers of judged rules
     - markers of rules that stock blocks break too
   * - ``harq_part``
     - the release run and seeds 11 to 56
     - 125 of 133
     - 0 in every run
     - 15,347 to 17,315 a run, not judged
   * - ``harq_top``
     - the release run and seeds 1 to 4
     - 762 of 1,612
     - 0 in every run
     - 185,648 to 196,109 a run, not judged
   * - ``harq_top``, release 1.1
     - ``release-top-2`` and seeds 5 to 8
     - 737 of 1,612
     - 0 in every run
     - 181,560 to 196,067 a run, not judged

Every run passed. The draw favours windows with more wires, so the
partition's last windows came slowly: 76 after three runs, 121 after 35
and 125 after 47. The windows never drawn are (0,14), (0,16), (0,17),
(0,18), (6,16), (6,17) and (6,18), at the west and east ends of the row
of memories along the north edge, where the macros are black boxes with
no layout and the windows hold little more than the grid and the pins,
and (0,7) on the west edge, counted in columns from the west and rows
from the south. The partition's die
is therefore not covered in full, and the top's, at 47%, is not either.
The first four top seeds ran on release 1.0's GDS. Seeds 5 to 8 ran later
on release 1.1's top GDS (the clean build of ``448909d``), three threads
each at low priority beside the ECO's sign-off, 128 to 130 minutes each,
and each passed without a marker of a judged rule. With ``release-top-2``
they drew 737 windows, 46% of the die. Seeds 1 to 10 of the partition, run on the layout of ``bffc652`` before
the machine was restarted, are not counted here, since their outputs
were lost. Seeds 57 to 73 ran later on the same partition GDS, which release
1.1 shares, two threads each, beside the work on release 1.1, and each
passed without a marker of a judged rule. They and ``release-part-2``
drew 117 windows together, (0,7) among them, so the partition's runs have
now covered 126 of its 133 windows. The seven never drawn are those at
the ends of the memory row named above. The window lists of seeds 11 to
56 were read before a machine restart and are taken from this record,
since their folders were lost with it. Each top seed took 41 to 53 minutes, and each partition seed
9 to 14.

The seven windows come no closer with more seeds, and the command has no way
to name a window, so the item stays open in ``signoff/pending`` with a
reason that starts with ``tool:``. The platform's own deck stands in on
those windows: ``scripts/drc_window_check.py`` (``make drc-windows``) clips
each window from the GDS on the sign-off runs' window grid, with a 1 um
halo and the tap cells within the latch-up rule's 30 um, flattens it, runs
the deck, and counts the markers whose centre lies inside the window. A
rule that some passing sign-off run on the same GDS lists among its markers
is one that the command does not judge, and the check fails on a marker of
any other rule, and on a deck that did not run or a report that cannot be
read. Its tests show it failing on an M2 wire 10 nm wide. On three windows
that seed 57 had drawn, its counts by rule equalled that run's. On the
partition's GDS (release 1.1, with seeds 57 to 73 as the reference), it
took 2 minutes 20 seconds on four threads:

.. code-block:: text

    window (0,14) x 0.000 to 8.887, y 134.488 to 144.095: 258 rules ran in 132 s, 284 markers
      V2.M3.AUX.2 28 not judged
      V4.M5.AUX.2 216 not judged
      V5.M6.AUX.2 40 not judged
    window (6,18) x 53.321 to 62.208, y 172.914 to 182.520: 258 rules ran in 11 s, 470 markers
      V4.M5.AUX.2 400 not judged
      V5.M6.AUX.2 70 not judged
    drc windows: PASS, no marker of a judged rule in 7 windows

The other five windows hold the same two via rules only. 247 of the deck's
258 rules were judged, and the 11 others are those that every seed's run
lists. The clips hold no memory pins, since the memories are empty cells
in the GDS and the command adds their LEF pins itself, so spacing from the
router's wires to those pins is not checked by the stand-in.

New layout: ``signoff-part-7``
------------------------------

The whole run of the partition laid out anew from ``rtl/`` (run
``relayout-part-4``, commit ``fc3b70f``), eight cores, 35 minutes, with
``--record``, which wrote the new design's figures into ``runs/signoff.csv``.
Every check but the mutant draw passed:

.. code-block:: text

    PASS  slack        54 of 54 items passed, 580 s
    PASS  corners      14 of 14 items passed, 580 s
    PASS  bench        15 of 15 items passed, 625 s
    PASS  drc          3 of 3 items passed, 1661 s
    PASS  ir           2 of 2 items passed, 1744 s
    PASS  gatesim      24 of 24 items passed, 1918 s
    FAIL  mutants      1 of 2 items passed, 2092 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL harq_part (not signed off): 27 passed; failed: mutants

Setup was +69.3 ps at SS in ``func`` and ``mbist``, hold +15.0 ps at FF,
static IR drop 0.44% (3.07 mV), coverage 99.3% of lines and 99.0% of
branches, and the control draw 16 of 20. The survivors of the draw over all
modules are 4 (a reset constant of ``bist_fail``), 15 and 17 (the term that
keeps a CBG from being held after a passing result that did not merge, which
no bench case exercises), 25 (the reset of ``fb_valid``), and 26 and 27 (the
ready list's equal-cut-off flags), so the run is not signed off. The trial
partition of the folded RTL before the mends (``relayout-part-1``) had
passed the same 26 checks and caught 25 of its 30.

The project's scripts passed on the same build: scan shift through all 64
chains, gate-level BIST with and without a stuck bit, the four-state and
latency runs at SS and FF, flat timing (``flat-7``: between registers
+32.8 ps setup at SS and +14.9 ps hold at FF, from the top's inputs +9.4 ps
hold, across partition pins +75.3 ps setup and +54.2 ps hold), memory path
slack (+135.9 ps), the Vt mix and the floorplan and scan checks. The
four-state case that feeds the core synchronizer from ``reg_rst_n`` no
longer lists ``reg_ack``, which the register side now holds through its own
``rst_n`` synchronizer.

``signoff-top-7``
-----------------

The whole run of the top laid out anew (``relayout-top-4`` on
``relayout-part-4``, commit ``fc3b70f``), with ``--record``:

.. code-block:: text

    FAIL  gatesim      0 of 24 items passed, 648 s
            fail synth/test=latency: fails from seed3: %Error: cbg_track.sv:391:
                 Assertion failed in harq_tb.dut.u_u_part4.u_cbg_track: 'assert' failed.
    ERROR rebuilt      run error rebuilt.built: there is no file build/harq_top/bumps.toml
    FAIL  levels       harq_part: build/signoff/harq_part/report.json says FAIL
    SIGNOFF FAIL harq_top (not signed off): 27 passed; failed: gatesim, levels; error: rebuilt

The layout checks all passed: setup +44.9 ps at SS, hold +7.4 ps at FF,
static IR drop 0.70% (4.92 mV) against the top's 2% share, DRC clean on
323 of the die's 1,612 windows, LVS, routing, crossings, and the mutant
draw (27 of 30, control 16 of 20). The bump file had not been built
before the run; ``make signoff-top`` builds it, and it is identical to
the committed one.

Every gate-level run of the top's synthesized and final netlists, with the
partitions' RTL inside them, stopped at 3 ns from the third random start on
the assertion that a dispatch report finds its slot with jobs. The
partitions' reset comes from registers of the top's reset pipeline
(synchronizer, ``core_rst``, ``part_rst_q``), which power up undefined, so
in the first four cycles a partition can see a short reset pulse, be
cleared by it, and then take the top's undefined outputs while the top
itself is not yet reset. The assertion judged that state. The RTL's
assertions now start once their reset has lasted eight cycles, which only
a real reset gives (commit ``d2d6357``). The synthesized netlists of both
levels came out identical byte for byte, so the layouts stand, and the
top's gate-level check alone then passed 24 of 24.

``signoff-part-8`` and ``signoff-part-9``
-----------------------------------------

Whole runs of the partition of ``relayout-part-4`` at commits ``d2d6357``
and ``18e9e58`` (the same RTL), twelve cores, 25 and 27 minutes, both with
``--record``. The
second was started by ``make signoff-top``, which reruns the partition
before the top, and wrote the same figures:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 1462 s
    PASS  gatesim      24 of 24 items passed, 1391 s
    PASS  slack        54 of 54 items passed, 430 s
    PASS  drc          3 of 3 items passed, 681 s
    PASS  ir           2 of 2 items passed, 1278 s
    SIGNOFF PASS harq_part: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The mutant draw caught 26 of 30 (87%) and 16 of 20 in control logic, with
the bench case for results that merge into no open entry beside held CBGs.
Setup is +69.3 ps at SS in ``func`` and ``mbist``, hold +15.0 ps at FF,
static IR drop 0.44% (3.07 mV) against the partition's 1% share, power
25.5 mW on the workload (18.0 mW in the memories), coverage 99.8% of lines
and 99.5% of branches. DRC ran on 36 of the die's 133 windows; the
platform's deck on the seven windows that sign-off runs have never drawn
(``make drc-windows``) found no marker of a judged rule in the new GDS.

``signoff-top-8``
-----------------

The whole run of the top of ``relayout-top-4`` at commit ``fc19265``,
started by ``make signoff-top`` after ``signoff-part-9``, twelve cores,
82 minutes, with ``--record``, which left the recorded figures unchanged:

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 1947 s
    PASS  slack        54 of 54 items passed, 2985 s
    PASS  clocks       24 of 24 items passed, 4521 s
    PASS  ir           2 of 2 items passed, 4728 s
    PASS  routing      6 of 6 items passed, 4899 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS harq_top: 30 passed; not applicable: frozen, antenna, faults, record

Setup is +44.9 ps at SS (``u_reg_file.occ_wr_valid`` into ``u_occ_budget.free``),
hold +7.4 ps at FF, static IR drop 0.70% (4.92 mV) against the top's 2%
share, power 219.3 mW on the workload (204.1 mW in the eight partitions),
DRC clean on 323 of the die's 1,612 windows, and the mutant draw 27 of 30
(control 16 of 20). The levels count 350,774 cells.

A clean checkout of ``fc19265`` builds both layouts bit for bit as the
build that these runs judged: the synthesized, placed and final netlists,
DEF, SPEF, GDS, the partition's views and the bump file have equal SHA-256
sums.

``release-part-3`` and ``release-top-3``
----------------------------------------

Both levels at the release bars (``make signoff-top SIGNOFF_FLAGS=--release``)
in a clean checkout of ``fc19265`` with a build of its own, whose layouts
equal those of ``signoff-part-9`` and ``signoff-top-8`` bit for bit. Twelve
cores, 100 minutes for both:

.. code-block:: text

    SIGNOFF PASS harq_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS harq_top: 30 passed; not applicable: lock, frozen, antenna, faults

Every recorded figure matched ``runs/signoff.csv`` (the record check passed
23 and 25 items). The lock check had nothing to compare, because the clean
checkout stood apart from the folder that holds the specification's locked
limits; the committed limit files are those that ``signoff-part-9`` and
``signoff-top-8`` compared and passed.

``signoff-part-10``
-------------------

The whole run of the partition of ``relayout-part-8`` (RTL of ``e290adb``)
at commit ``4d4557a``, started by ``make signoff SIGNOFF_FLAGS=--record``,
twelve cores, 33 minutes. It wrote the partition's figures to
``runs/signoff.csv``:

.. code-block:: text

    PASS  bench        15 of 15 items passed, 575 s
    PASS  coverage     3 of 3 items passed, 651 s
    PASS  slack        54 of 54 items passed, 725 s
    PASS  drc          3 of 3 items passed, 1274 s
    PASS  ir           2 of 2 items passed, 1599 s
    PASS  gatesim      24 of 24 items passed, 1930 s
    FAIL  mutants      1 of 2 items passed, 1984 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL harq_part (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +56.3 ps at SS, hold +14.5 ps at FF, static IR drop 0.44%
(3.07 mV), power 25.1 mW on the workload, coverage 99.8% of lines and
99.6% of branches, and 50,327 cells placed (75.7%). The control draw caught
17 of 20. Of the five survivors of the whole draw, four lie in the new
open-CBG table logic: a late pass that no longer marks its CBG missing
(15), the grew flag of an entry loaded by every opening (97, control), and
code blocks 20, 30 and 31 in a dropped decision or a result (22, 1, 21);
``runs/mutants.rst`` follows them. DRC ran on 36 of the die's 133 windows,
as sign-off 1.6d still draws its own sample; the platform's deck on the
seven windows that no run has drawn (``make drc-windows``) found no marker
of a judged rule in this GDS.

The make run stopped after this verdict, so the project's scripts of
``make signoff`` (gate-level runs, flat timing, clock figures, memory path
slack, the Vt mix and the floorplan checks) ran only as far as the
partition's floorplan check, which failed on the placed utilization
(71.9% against 0.66 plus five points).

``signoff-top-9``
-----------------

The whole run of the top of ``relayout-top-7`` at commit ``4d4557a``,
started by hand after ``signoff-part-10``, twelve cores, 88 minutes, with
``--record``:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 565 s
    PASS  coverage     4 of 4 items passed, 586 s
    FAIL  gatesim      23 of 24 items passed, 640 s
            fail final/test=expiry,seed=7: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 50107: bench: grant c5 p8 tb0 ndi1 rv0 cbgti1f cbgfi0 cbgs5 cbs30 dl5b45 fp10 follows a grant of its transport block that may have been late or cut short
    FAIL  mutants      1 of 2 items passed, 920 s
            fail all: 80 % (at least 85), 24 of 30 caught
    PASS  drc          3 of 3 items passed, 2048 s
    PASS  ir           2 of 2 items passed, 3738 s
    PASS  slack        54 of 54 items passed, 3948 s
    PASS  routing      6 of 6 items passed, 5286 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail harq_part: build/signoff/harq_part/report.json says FAIL
    SIGNOFF FAIL harq_top (not signed off): 27 passed; failed: mutants, gatesim, levels; not applicable: frozen, antenna, faults, record

Setup is +42.2 ps at SS, hold +9.0 ps at FF, static IR drop 0.81%
(5.67 mV) against the top's 2% share, power 216.0 mW on the workload,
coverage 99.5% of lines and 98.9% of branches, and DRC clean on 323 of the
die's 1,612 windows. The control draw caught 16 of 20.

The gate-level miss is the bench's own: on the final netlist the expiry
run's traffic differs from the RTL's, and the case ``tokens_beside_repeats``
picks a transport block of carrier 5 whose earlier grant the bench cannot
place before or after its cut-off, so the bench stops rather than guess.
The same run passes on the RTL and on the synthesized netlist. The case
wants a transport block that no earlier traffic has touched.

``signoff-part-11``
-------------------

The whole run of the partition of ``relayout-part-9`` (placement density
0.68, RTL of ``e290adb``, built again at ``b50b107`` with the same DEF and
GDS), started by ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12``
at ``41093a3``, 27 minutes:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 190 s
    PASS  bench        15 of 15 items passed, 384 s
    PASS  coverage     3 of 3 items passed, 409 s
    PASS  drc          3 of 3 items passed, 496 s
    PASS  slack        54 of 54 items passed, 481 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  mutants      2 of 2 items passed, 1558 s
    PASS  gatesim      24 of 24 items passed, 1618 s
    SIGNOFF PASS harq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +38.3 ps at SS, hold +15.3 ps at FF, static IR drop 0.44%
(3.07 mV), power 25.2 mW on the workload, coverage 99.8% of lines and
99.6% of branches, and 50,440 cells placed (75.9%). The whole draw caught
28 of 30 and the control draw 18 of 20 (survivors 4 and 21, 102 and 104).
The equivalence check notes that 7 of its 21,231 compare points (bits of
``u_cbg_track.open_count``) rest on 20,000 random cycles and not on a full
proof. DRC ran on 36 of the die's 133 windows, as sign-off 1.6d still
draws its own sample; the platform's deck on the seven windows that no run
has drawn (``make drc-windows``) found no marker of a judged rule in this
GDS. The bench runs took 51 s together, above the 40 s that the sign-off
asks for, which slows its gate-level and mutant checks.

``signoff-top-10``
------------------

The whole run of the top of ``relayout-top-8``, on the partition of
``signoff-part-11``, started by the same ``make signoff`` after it, twelve
cores, 82 minutes:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 460 s
    PASS  coverage     4 of 4 items passed, 490 s
    PASS  gatesim      24 of 24 items passed, 535 s
    OPEN  mutants      1 of 2 items passed, 921 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
    PASS  slack        54 of 54 items passed, 3250 s
    PASS  drc          3 of 3 items passed, 3365 s
    PASS  ir           2 of 2 items passed, 3899 s
    PASS  routing      6 of 6 items passed, 4914 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN harq_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record

Setup is +49.8 ps at SS, hold +14.1 ps at FF, static IR drop 0.78%
(5.47 mV) against the top's 2% share, power 217.3 mW on the workload,
coverage 99.5% of lines and 98.9% of branches, and DRC clean on 323 of
the die's 1,612 windows. The levels count 367,694 logic cells. The gate-level
expiry run passes on both netlists from every start, since the case
``tokens_beside_repeats`` now takes transport blocks that no earlier grant
left in doubt.

The whole draw caught 25 of 30 and the control draw 16 of 20. No bench case
can catch the five survivors of the whole draw (``runs/mutants.rst``):
two change no output under any input, which ``make mutant-proofs`` proves
on their modules, one changes only reads whose data nothing uses, and two
act only where the interface leaves the register port's outcome open. The
sign-off decides none of them at this size, so the draw stands in
``signoff/pending`` as a tool row, and the verdict is OPEN, not PASS.
``make signoff`` then found the project's scripts up to date from the
same layouts (gate-level runs ``gate-5``, flat timing ``flat-8``, clock
figures, memory path slack, the Vt mix and both floorplan checks, every
one passing); the mutant proofs, added to ``make signoff`` while this run
went on, were run by ``make mutant-proofs`` and passed.

``signoff-part-12``
-------------------

The whole run of the partition of ``relayout-part-12`` (placement density
0.71, RTL of ``4cce1df``), started by ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` at ``1281b0c``, 48 minutes
beside other runs:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 366 s
    PASS  bench        15 of 15 items passed, 793 s
    PASS  coverage     3 of 3 items passed, 849 s
    ERROR mutants      0 of 1 items passed, 1047 s
            error run: with no mutant on, run test=expiry,seed=7 of harq_tb does not pass on the RTL as Yosys reads it: BENCH FAIL cycle 26281: late_after_start: job on port 0: c0 p9 tb0 cbg0 cb0 gen1 ... chg8 ..., expected ... chg4 ...
    PASS  drc          3 of 3 items passed, 1300 s
    PASS  ir           2 of 2 items passed, 2512 s
    PASS  gatesim      24 of 24 items passed, 2849 s
    SIGNOFF FAIL harq_part (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +33.1 ps at SS, hold +14.9 ps at FF and power 25.3 mW. The
mutant check's own netlist of the RTL lost a held CBG's prior-level flag
in a part-select write at a computed base, which the RTL keeps
(``runs/held_order.rst``). ``make`` stopped at this verdict, so the top was
not judged on this layout.

``signoff-part-13``
-------------------

The whole run of the partition of ``relayout-part-13`` (the same
placement density, RTL of ``d79b992``, whose two part-select clears are
written bit by bit), started by ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=12`` at ``7b32f73``, 48 minutes:

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 268 s
    PASS  slack        54 of 54 items passed, 645 s
    PASS  bench        15 of 15 items passed, 694 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  coverage     3 of 3 items passed, 1662 s
    PASS  ir           2 of 2 items passed, 2388 s
    PASS  gatesim      24 of 24 items passed, 2466 s
    PASS  mutants      2 of 2 items passed, 2552 s
    SIGNOFF PASS harq_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +29.4 ps at SS, hold +18.3 ps at FF, static IR drop 0.44%
(3.07 mV), power 25.2 mW on the workload, and coverage 99.8% of lines and
99.6% of branches. The whole draw caught 28 of 30 (survivors 5 and 21) and
the control draw 18 of 20 (survivors 102 and 104, and one more proved
equivalent). The equivalence check proved all 185 outputs, 6,936
registers and 262 memory inputs, with no point left to random simulation.
DRC ran on 36 of the die's 133 windows of its own choosing. The bench runs
took 85 s together against the 40 s that the sign-off asks for.

``signoff-top-11``
------------------

The whole run of the top of ``relayout-top-11``, on the partition of
``signoff-part-13``, started by the same ``make signoff`` after it, twelve
cores, 95 minutes beside the project's scripts and a CI run:

.. code-block:: text

    PASS  bench        16 of 16 items passed, 448 s
    PASS  coverage     4 of 4 items passed, 610 s
    PASS  gatesim      24 of 24 items passed, 785 s
    OPEN  mutants      1 of 2 items passed, 1625 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2335 s
    PASS  slack        54 of 54 items passed, 3879 s
    PASS  ir           2 of 2 items passed, 5195 s
    PASS  routing      6 of 6 items passed, 6000 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN harq_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record

Setup is +79.6 ps at SS, hold +13.9 ps at FF, static IR drop 0.80%
(5.58 mV) against the top's 2% share, power 217.4 mW on the workload,
coverage 99.5% of lines and 98.9% of branches, and DRC clean on 323 of the
die's 1,612 windows. The levels count 374,037 cells. The whole draw caught
24 of 30 and the control draw 16 of 20: survivors 6, 8, 21, 24 and 26 are
those of ``signoff-top-10``, and survivor 4 acts on one all-passed flag of
carrier 2 that no case clears (``runs/mutants.rst``). The sign-off decides
no survivor at this size, so the draw stands in ``signoff/pending`` as a
tool row, and the verdict is OPEN, not PASS. The project's scripts on the
same layouts (``gate-6``, ``flat-10``, clock figures, memory path slack,
the Vt mix, both floorplan checks and the mutant proofs) passed but for
the SS four-state run that releases ``reg_rst_n`` first
(``runs/gate_level.rst``).
