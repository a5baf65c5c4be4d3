Closing the top's sign-off misses
=================================

The top's second whole sign-off run (``signoff-top-2``) failed on DRC rule
M6.W.2 and on slew at one net, and listed two crossings as scheme
``other``. These runs took each class to its cause. ``top-route-8`` to
``top-route-10`` are trial layouts of the top from synthesis to GDS on the
views of ``part-route-7`` (the partition rebuilt at ``b9e2e1c``), each
started from the stage that its change touched. The figures are the flow's
own reports on extracted wires, at SS for setup and FF for hold, unless a
line names the sign-off command.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold (ps)
     - partition offsets at SS (ps)
     - cells after layout
   * - ``top-route-6``
     - none (previous session)
     - +61.9
     - +8.1
     - 146.1 to 165.9
     - 50,775 in ``top-route-5``
   * - ``top-route-8``
     - grid vias, ``layout.sdc``, reset bypass, chain order, feed search
     - +56.7
     - -3.4 (shift)
     - 137.0 to 154.7
     - not counted
   * - ``top-route-9``
     - shift hold in the routed repair, feeds re-tapped
     - +48.3
     - +10.0
     - 146.1 to 161.7
     - not counted
   * - ``top-route-10``
     - two measured feed rounds, noise cures off in placement
     - +14.9 (sign-off +19.5)
     - +8.7 (sign-off +8.6)
     - 144.5 to 151.9
     - 43,720

Grid vias on M6 (M6.W.2)
------------------------

The 866 markers of ``signoff-top-2`` sat on the M6 pads of the stacked vias
from the strip's 0.12 um M5 straps to the 1.6 um M8 mesh. pdngen fills the
whole crossing with cuts, so the pad was as tall as the mesh strap, and
the deck allows M6 at most 0.64 um across its direction. The connection
now keeps at most eight rows of cuts. Measured on the grid stage's
database, the pads of the 2,175 stacks went from 1.574 and 1.552 um to
0.614 and 0.592 um; neither is an even multiple of M6's minimum width
(M6.W.3). The partition's grid has no stack across M6 (its M5 straps meet
M6 directly), and the partition's DRC passed in every run. The top's DRC
has not run on the new grid; the whole run decides it.

Slew on the inverted ``test_mode``
----------------------------------

One INVx1 drove the inverted ``test_mode`` to the reset bypasses along the
strip, 430 ps against 320 ps at 14 pins. Every stage of the top timed the
functional constraints, which hold ``test_mode`` and ``scan_en`` by case
analysis, so repair saw no slew on those nets. The top's stages now read
``constraints/harq_top/layout.sdc``, which leaves both free, as the
partition's layout constraints do, and times them from the clock edge with
no outside delay. Sign-off holds them constant in every mode and times them
at 10 ns in shift. With the budget of half a core period instead, the path
from ``scan_en`` into ``u_part1`` missed by 139 ps at placement, so the zero
delay keeps those trees from being built for 800 MHz. Other nets that a
case analysis hid were looked for: the partition's layout constraints hold
nothing constant (the BIST select is timed in both settings), and at the
top ``test_mode`` and ``scan_en`` were the only ones. The sign-off
command's timing reports of ``top-route-10`` (``--only slack``, electrical
reports read, the check itself not finished) show no slew miss in any
mode and corner.

Crossings of scheme ``other``
-----------------------------

Synthesis had merged each test-mode reset bypass into one OA222 with the
pipeline's last flop and a redundant term ``(rst_n | q)``, through which
``rst_n`` stays sensitized with ``test_mode`` low. The bypass is now the
wrapper ``rst_bypass`` of kit cells that synthesis keeps (see the
specification's freeze paragraph). The register port flops no longer end
chain 59: they start it, so every top chain ends on a ``clk`` flop.
Sign-off's crossing search on ``top-route-10`` passed 11 of 11 with
``rst_n`` reaching only its synchronizer, and no entry of scheme ``other``
is left. Scan shift is not searched (the command says so).

The new chain start put ``scan_in[59]`` straight onto a ``reg_clk`` flop,
whose clock arrives 28 ps after the core mean at FF, and the routed repair
did not time scan shift: hold missed by 3.4 ps in ``top-route-8``::

  Startpoint: scan_in[59] (input port clocked by clk)
  Endpoint: u_reg_if.access_addr[4]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by reg_clk)
                              -3.4   slack (VIOLATED)

The routed repair now loads scan shift at FF beside the functional
corners, and the path kept +10.0 ps in ``top-route-9``.

Partition clock feeds
---------------------

``u_part1`` stayed 12 ps late after routing in the earlier runs because the
feed tuning could only swap the feed buffer, and it was already the
fastest. The tree stage now tries eight taps within twice the reach when
the three nearest leave a feed off its aim, and the routed stage re-taps a
feed that no buffer brings within 5 ps, then extracts and takes a second
round. In ``top-route-9`` one round left ``u_part2`` 11.7 ps late, since
its estimate missed the routed delay; with two rounds ``top-route-10``
ends between 144.5 and 151.9 ps against the 150 ps aim::

  eco: round 1, u_part6/clk fed by BUFx6f_ASAP7_75t_R from clknet_6_6_0_clk, offset -5.5 ps from its aim, 3.8 by estimate
  eco: round 2, u_part6/clk fed by BUFx12f_ASAP7_75t_L from clknet_6_6_0_clk, offset 5.3 ps from its aim, -4.0 by estimate

``u_part6`` is the one feed still just outside the 5 ps tolerance.

Cells that the layout added
---------------------------

The table by cause is in the cell growth record: 13,118 of the 21,069 cells
that ``top-route-7`` added were repeaters on the strip buses, one every 37
to 60 um whatever the slack, put there by the router's noise cures, which
the flow turned off only from global routing on. With them off from
global placement, ``top-route-10`` holds 43,720 cells against 49,012, and
its placement met setup (+8.5 ps against -257.2 ps). Its routed setup is
lower (+14.9 ps), on the east inputs and the scan inputs of ``u_part6``, so
the routed repair now aims 30 ps above zero instead of 10.

The build of ``make signoff`` (``top-route-11``)
------------------------------------------------

On the frozen partition the second round did not settle ``u_part6``. Its
first round re-tapped it 12.5 ps late, the second measured it 24.1 ps late
and moved it to another tap with an estimate of -0.1 ps, and no round
measured the result::

  eco: round 1, u_part6/clk fed by BUFx12f_ASAP7_75t_SL from clknet_5_5_0_clk, offset 12.5 ps from its aim, 8.8 by estimate
  eco: round 2, u_part6/clk fed by BUFx4f_ASAP7_75t_R from clknet_4_3_0_clk, offset 24.1 ps from its aim, -0.1 by estimate

Flat timing of that build (``flat-5``) puts ``u_part6``'s registers 117.7 ps
behind the top's at SS, against 138.4 to 148.7 ps for the other copies
(those figures count the offset from the flat register means, a few ps
below the flow's own). All paths across the partition pins still pass
(+67.4 ps hold into the partitions at FF). The cause is that a change of
tap moves the routed arrival by up to 25 ps more than the placement
estimate that picks it; a round that measures after rerouting and keeps
the better of the two settings would bound it, and is not yet written.

Measured feed trials (``top-route-12``)
---------------------------------------

A probe on the database of ``top-route-11`` before its ECO stage read every
feed on extracted wires, then applied the first round's change to
``u_part6`` alone, rerouted and extracted again, and then undid it:

.. list-table::
   :header-rows: 1

   * - state
     - ``u_part6``
     - ``u_part7``
     - other feeds
   * - before the ECO, extracted
     - +12.5
     - +4.9
     - -1.1 to +1.5
   * - same state, placement estimate
     - +2.2
     - -4.4
     - -6.8 to +1.9
   * - ``u_part6`` moved to ``clknet_5_5_0_clk``
     - +24.1
     - -10.4
     - -2.1 to +0.6
   * - change undone
     - +12.5
     - +4.9
     - -1.1 to +1.5

The estimate is 10 ps off before any change, and a move shifts the feeds
that share the old tap too, because that tap is routed again: ``u_part7``
moved by 15 ps although its own setting did not change. Routing the same
setting again gave the same figures to 0.1 ps, and one trial (reroute and
extraction) took about 30 seconds.

The ECO stage therefore no longer trusts the estimate. For each feed off
by more than the tolerance it routes and extracts the six settings (tap
and buffer) that the estimate ranks best, and the feed moved a third and
two thirds of the way towards its own tap, and keeps the setting that
leaves the worst of all eight feeds nearest its aim. The starting setting
counts as a trial, so no feed ends worse than it began. In the first build
of this stage (``0233999``) that left ``u_part6`` 8.2 ps late: the taps
within 160 um of its feed arrive at 119, 146, 175 to 179 and 216 ps at SS,
and the slowest buffer on the 146 ps tap left it 14.8 ps early. A feed
that every tap leaves early is now tried through a second buffer beside
it, on the early setting nearest its aim. The trials of the build of
``b3ee143`` (``top-route-12``)::

  eco: feeds before, worst offset 12.5 ps: u_part0/clk -0.1, u_part1/clk -1.1, u_part2/clk -0.5, u_part3/clk 1.5, u_part4/clk 0.7, u_part5/clk -1.0, u_part6/clk 12.5, u_part7/clk 4.9
  eco: u_part6/clk trial BUFx2_ASAP7_75t_R from clknet_4_3_0_clk, -10.0 ps by estimate, -14.8 measured, worst feed 14.8
  eco: u_part6/clk trial BUFx12f_ASAP7_75t_SL from clknet_5_4_0_clk, moved 67% towards its tap, 11.8 measured, worst feed 11.8
  eco: u_part6/clk trial BUFx2_ASAP7_75t_R from clknet_4_3_0_clk through BUFx12f_ASAP7_75t_SL, -4.6 measured, worst feed 4.9
  eco: u_part6/clk trial BUFx2_ASAP7_75t_R from clknet_4_3_0_clk through BUFx6f_ASAP7_75t_R, 5.3 measured, worst feed 5.4
  eco: u_part6/clk kept BUFx2_ASAP7_75t_R from clknet_4_3_0_clk through BUFx12f_ASAP7_75t_SL at 493.6 59.1 um, offset -4.6 ps, worst feed 4.9
  eco: feeds after, worst offset 4.9 ps: u_part0/clk -0.7, u_part1/clk -1.8, u_part2/clk -1.1, u_part3/clk 0.9, u_part4/clk -0.0, u_part5/clk -1.7, u_part6/clk -4.6, u_part7/clk -4.9

Every feed ends within the 5 ps tolerance. Moving a feed towards its tap
changed its arrival by less than 1 ps, since the wire then moves to the
feed's output.

The rerouted taps moved the clocks of some top registers, and in the
first build the routed repair traded a hold buffer on ``scan_in[57]`` for
setup. Its session read that path's hold at FF 8 ps better than the final
report, which times one corner a session, and the build ended at -2.6 ps
of hold on two scan inputs::

  u_rst_ctl.drain_left[8]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)  209.61  207.06   -2.55 (VIOLATED)
  u_reg_file.tick_div[0]$_SDFFE_PP1P_/SI (SDFHx1_ASAP7_75t_R)  211.83  210.39   -1.44 (VIOLATED)

The repair now aims 12 ps above zero for hold instead of 5. Flat timing of
the build of ``b3ee143`` is ``flat-6``.

.. list-table::
   :header-rows: 1

   * - figure (flow's final report, or flat timing)
     - ``top-route-11``
     - ``top-route-12``
   * - worst feed offset from its aim, extracted
     - not measured after the last round
     - 4.9 ps
   * - ``u_part6`` registers behind the top's at SS (flat)
     - 117.7 ps
     - 135.4 ps
   * - spread of the eight copies (flat)
     - 117.7 to 148.7 ps
     - 135.4 to 141.2 ps
   * - setup at SS, worst mode
     - +33.2 ps
     - +47.1 ps
   * - hold at FF, worst mode
     - +7.4 ps
     - +14.7 ps
   * - flat timing, setup at SS, all paths
     - +25.4 ps (from the top's inputs)
     - +31.1 ps (from the top's inputs)
   * - flat timing, hold at FF, all paths
     - +10.4 ps
     - +14.7 ps

Not run
-------

None of these trial layouts went through a whole sign-off run, and the
top's DRC was not run on the new grid. The trials used the partition of
``part-route-7``, whose outline the floorplan had derived again from a new
synthesis (61.776 x 183.33 um); the partition's outline is now the frozen
one (62.208 x 182.52 um), and the whole run from a clean checkout lays out
both levels again.
