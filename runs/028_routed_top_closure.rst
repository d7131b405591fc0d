Runs 028 and 029: the post-route closure on a routed top, and the release build
================================================================================

Run 028 carried a top through the whole post-route closure (one clock pass,
one repair round, one finishing round) for the first time, and through the
top's sign-off run and the own checks. Run 029 is ``make signoff`` from an
empty build folder at commit f510fd3. It passed the partition's sign-off
and was stopped in the top's detailed route.

.. image:: images/028_histogram_unit_routed.png
   :width: 480

Run 028
   The top of commit f94541e on run 027's partition. Run 027's build
   folder was resumed in its own worktree with ``make final-histogram_unit
   NUM_CORES=7``, beside run 029's 8 threads. The stage keys kept the
   partition's 12 stages, the partition's views were written again, since
   the views writer had changed since run 027, and the top was built from
   synthesis.

   .. list-table::
      :header-rows: 1

      * - Stage
        - End
        - Minutes
      * - partition views
        - 00:21
        - 5
      * - top synthesis to placement
        - 00:35
        - 14
      * - clock tree
        - 00:40
        - 5
      * - global route and its three hold passes
        - 00:58
        - 18
      * - detailed route
        - 01:56
        - 58
      * - fill and abstracts
        - 01:58
        - 2
      * - clock pass (32 nets routed again)
        - 02:39
        - 41
      * - repair round (367 nets routed again)
        - 03:23
        - 44
      * - finishing round (14 nets routed again)
        - 04:06
        - 43
      * - final report and GDS
        - 04:12
        - 6

   The detailed route and the three rounds, each of which ends in a
   detailed route, take 186 of the top's 231 minutes. Each ECO
   route searches the whole die in its first two iterations, however few
   nets changed. The clock pass changed 32 nets, and its router's iteration 0
   took 12.5 minutes and left 347 violations, all mended by iteration 4.

Detailed route
   The detailed route ended with 0 violations. Run 027's six Rect Only
   violations, which the router's report of iteration 15 puts on the trunk
   nets, are gone with the trunk's double-width rule (bb6e071)::

      violation type: Rect Only
         srcs: net:clk_trunk_west_net
         bbox = (62.6400, 170.7680) - (62.6640, 170.7950) on Layer M5
      violation type: Rect Only
         srcs: net:clk_trunk_root_net
         bbox = (113.0520, 219.7800) - (113.0760, 219.8160) on Layer M4

Closure on the routed top
   The flow's own figures after each pass (setup at SS, hold at SS and FF):

   .. list-table::
      :header-rows: 1

      * - Pass
        - Setup (ps)
        - Hold (ps)
      * - detailed route
        - -2.5
        - +16.5
      * - clock pass, balanced
        - +0.2
        - -3.4
      * - clock pass, repaired and routed
        - -5.6
        - -3.5
      * - repair round, routed
        - +0.7
        - +18.1
      * - finishing round, routed
        - +0.7
        - +2.6 (FF)

   The clock pass delayed the clk_h root by one buffer and the clk_q root
   by three, which took the top's clk_h leaves from a mean of 523.2 ps to
   548.4 ps and clk_q's from 492.6 ps to 569.9 ps against clk_core's
   553.2 ps. It moved one port register and split two clk_h leaf nets.

Sign-off of the top
   ``signoff run`` on run 028's top (the partition's sign-off run of run
   027 beside it) failed two checks::

      FAIL  slack        41 of 42 items passed, 332 s
              fail setup/func/SS: -0.002233 ns (at least 0), ev3_valid to u_channel3/ev_valid; 2 of 7679 endpoints miss, by 0.003656 ns in all
      FAIL  record       15 of 17 items passed, 0 s
              fail setup_slack_ns: -0.002233, recorded as 0.032365 (within 0.0178)
              fail wire_length_um: 1.6386e+05, recorded as 1.7602e+05 (within 3.52e+03)
      SIGNOFF FAIL histogram_unit (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, faults

   Hold passed at +2.6 ps (FF, func) and +5.1 ps (FF, shift). Every other
   check passed, ``drc`` and ``mutants`` among them (survivors 20, 23, 25
   and 105, as in Design review). The wire length is 7% under run 025's
   recorded figure, since no pass routed the top again from scratch. The
   bench's worst power-selection loop is 531 clk_h cycles, and power at
   the sustained workload 77.6 mW.

Model against flat timing
   ``make check-flat-timing`` on run 028's sign-off netlists and parasitics
   passed every class but one. The top now holds every partition input to
   the model's 60 ps limit, so the shot, configuration and control inputs,
   25 to 98 ps optimistic on run 025, read pessimistic:

   .. list-table::
      :header-rows: 1

      * - Class
        - Mode
        - Check
        - Model (ps)
        - Flat (ps)
        - Difference (ps)
      * - event
        - func
        - setup SS
        - -1.6
        - +13.7
        - -15.3
      * - shot
        - func
        - setup SS
        - +282.9
        - +297.5
        - -14.6
      * - configuration
        - func
        - setup SS
        - +108.8
        - +114.5
        - -5.7
      * - control
        - func
        - setup SS
        - +67.1
        - +75.1
        - -8.0
      * - stream
        - func
        - setup SS
        - +422.7
        - +422.9
        - -0.2
      * - result
        - func
        - setup SS
        - +422.2
        - +421.4
        - +0.8
      * - event
        - func
        - hold FF
        - +1.4
        - +4.1
        - -2.7
      * - configuration
        - func
        - hold FF
        - +36.0
        - +39.2
        - -3.2
      * - control
        - shift
        - setup SS
        - +1601.7
        - +1092.7
        - +509.0 (fails)
      * - scan out
        - shift
        - setup SS
        - +9087.3
        - +9098.6
        - -11.3

   The shift mode's control row is the views writer's first-path-group
   fault (Design review, RR9), fixed in f510fd3 after run 028 was built.

   With f510fd3's model, written from the same partition, every class
   passes on run 028's layout at SS in both modes, the shift mode's control
   row at -10.3 ps.

Clocks
   ``make report-crossing-skew`` and ``make check-insertion-delay`` on
   run 028's netlists and parasitics. The clock pass left every crossing
   with margin and broke the clk_h domain's skew:

   .. list-table::
      :header-rows: 1

      * - Figure at SS
        - Limit (ps)
        - Run 025 (ps)
        - Run 028 (ps)
      * - worst crossing (clk_core to clk_h)
        - 80
        - 78.4 (clk_q to clk_core)
        - 38.7
      * - clk_core domain skew
        - 100
        - 83.8
        - 95.1
      * - clk_h domain skew
        - 100
        - 99.0
        - 131.0 (fails)
      * - clk_core insertion
        - 595
        - 587.9
        - 585.2
      * - clk_h insertion
        - 714
        - 629.5
        - 646.1

   The clk_h domain spans from 515.1 ps at a partition's merge register to
   646.1 ps at a result buffer's clock pin. The clock pass delayed the top's
   clk_h root by one buffer to bring its registers' mean (523.2 ps) to the
   clk_core target (558.0 ps), and its balance counts neither the
   partitions' clk_h registers nor the result buffers' clock pins, which
   stand about 40 ps after the top's latest clk_h register. The clock
   slew, Vt mix (flat 14.8% SLVT) and floorplan checks passed.

Scan and reset
   ``make check-scan-shift`` shifted every chain of run 028's netlists
   without a mismatch (8 in the partition, 9 at the top), and
   ``make check-four-state-reset`` left no control output unknown. That
   check compiled the RTL, not run 028's netlists, and released
   ``rst_fab_n`` 722 ps after ``rst_core_n``, so it says nothing of a
   netlist.

Cause of the setup miss
   Flat timing passes the same path at +13.7 ps. The model reads it 15.3 ps
   worse, because its setup arc on ``ev_valid`` (-35.0 ps) is written at the
   60 ps slew limit, while the top drives the pin at 13.3 ps. Flat, the
   partition's first cell after the pin (``hold2736``, HB4xp67) takes
   185.1 ps at 13.9 ps of input slew. The path has no other cell at the top
   than the port's buffer (``input82``, 20.4 ps), and its launch is the
   input budget at the top registers' mean clk_core arrival (558.4 ps),
   while the trunk reaches the partition's clock pin at 127.5 ps. The
   single-valued arc was chosen so that no slew the top delivers reads
   faster on the model than it is, and on the event inputs it costs the
   margin that the model-based sign-off needs.

Fix
   Commit bd68a55 writes every setup and hold arc of the model as a table
   over the pin's slew (1, 15, 30 and 60 ps), each entry moved from the
   written value by the change of the pin's functional check at that slew.
   The views writer's log for ``ev_valid``::

      write_final_views: slow ev_valid setup against slew 1/15/30/60: -19.2/-15.3/-10.6/+0.0 ps
      write_final_views: fast ev_valid hold against slew 1/15/30/60: -0.2/-4.1/-8.8/-18.9 ps

   Written from run 027's partition and timed on run 028's sign-off
   netlists and parasitics, the model reads every boundary class within
   3.9 ps of flat timing at SS setup and FF hold in both modes, and the
   event inputs at +14.2 ps against flat +13.7 ps (Integration notes,
   Partition model against flat timing). The top of run 028 was built on
   the single-valued model, and no top has been built on the tables.

Run 029
   ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from an empty build
   folder at commit f510fd3, started at 01:54 in its own worktree. A first
   start at f94541e (run 028's commit) was stopped 41 minutes in, in the
   partition's detailed route, once the views writer's fault was found on
   run 025's layout. Beside run 028 it built the partition to GDS by 04:36
   (detailed route 02:39 to about 03:31, last ECO pass 03:50 to 04:23) and
   its views by 04:43, 2 h 49 min after the start. The partition's sign-off
   run passed with run 025's figures, so the rebuild from an empty folder
   again equals run 009's partition::

      SIGNOFF PASS channel_histogram: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
      figures: ... cell_area_um2=3582.1 wire_length_um=1.066e+05 power_mw=16.98 period_ns=0.88889 setup_slack_ns=0.021716 hold_slack_ns=0.003716 ...

   The top, on f510fd3's model, was placed at 04:53, through the clock tree
   at 05:03 and global route (4 extra iterations) at 05:08, and through its
   hold passes at 05:21. It was in its detailed route at 05:35 when the run
   was stopped to land this state, so run 029 gives no verdict for the top.

Not run
   Run 028's top got no hand-off and no ``signoff run --release``. Its
   partition's sign-off run is run 027's. Run 029 did not reach the top's
   sign-off.
