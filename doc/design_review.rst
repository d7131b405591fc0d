Design review
=============

The architecture was reviewed before any design work by working concrete
cases through it and recomputing its budgets. Each fault below was shown by a
failing case, and each is fixed in the specification or in the interface.
DR19 to DR23 were found when the corrected plan was reviewed a second time.
A serious fault breaks the function, a reset or the sign-off, and a minor one
gives wrong results in a rare case or leaves a budget short.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With one reset pin per partition the divider cannot start before the
       logic is released, so a clk_h flop sees at most one clk_q edge of
       reset.
     - serious
     - Separate partition pins ``rst_div`` and ``rst_core``, with
       ``rst_core`` released at least 32 clk_core cycles after ``rst_div``.
     - bench runs ``reset_both`` (minimum-length resets from a random
       state) and ``reset_alone``; four-state reset check
       (``make check-four-state-reset``)
   * - DR2
     - Dividers held in reset stop clk_h and clk_q, so their synchronous
       resets never act. ``ecmd_valid`` is unknown after power-up and stale
       after a reset in mid-traffic, and a frozen FIFO write pointer sends
       about 16 stale words.
     - serious
     - The sequencer resets the dividers briefly at assertion and runs them
       while the other resets are held. FIFO clears come from the sequenced
       resets, and each side waits for the other's pointer at zero.
     - bench runs ``reset_alone`` and ``reset_both``; four-state reset
       check
   * - DR3
     - Clock gates are off during reset, so gated flops (``hs_valid``, the
       forwarding flag) stay unknown for a sub-frame after reset.
     - serious
     - ``clock_gate`` keeps its clock running while its domain is in reset.
     - four-state reset check; bench run ``reset_alone`` (first readout
       after each reset)
   * - DR4
     - A reset of one stream side cuts a packet. After a fab reset a packet
       leaves without its header, and after a core reset packets merge or
       ``tvalid`` falls without a handshake. A write packet can be half
       applied.
     - serious
     - On a core reset ``stream_out`` completes an open packet with zero
       words and an abort mark. On a fab reset the drain drops and counts its
       packet. A write packet is applied only at a ``tlast`` at its stated
       length.
     - bench runs ``reset_sweep`` (resets after each word of write,
       result and response packets) and ``reset_alone``
   * - DR5
     - With S the sum of all earlier counts, D = N x P - S turns negative from
       bin 4 at the full event rate, and rates, weights, returns and levels
       are undefined.
     - serious
     - S sums only the ``DEAD_BINS`` bins below. D at most h, or a saturated
       count in the window, marks the bin saturated with the rate ceiling.
     - bench runs ``correction``, ``workload`` and ``saturation``; model
       tests ``test_dr5_*``
   * - DR6
     - Weighting the merge by D keeps a level's full weight at the bin where
       it saturates, so a bright bin reads 6 against a true 0.94.
     - serious
     - Weight by D - h, a saturated level has weight 0, and all-zero weights
       give the ceiling with the saturation flag.
     - bench run ``correction``; model test
       ``test_dr6_merge_weight_is_open_trials_less_count``
   * - DR7
     - An energy gain applied to every rate also multiplies ambient light, so
       a low level never steps up again in daylight.
     - serious
     - No gain in the merge. Power selection compares the strongest return's
       rate above the channel's mean rate with ``LOW_RATE``.
     - bench run ``returns``; model tests ``test_dr7_*``
   * - DR8
     - The four largest bins are often one return spread over adjacent bins,
       so a second target is never reported.
     - serious
     - Returns are local maxima of the merged rate. This adds one clk_h stage
       inside the loop reserve.
     - bench run ``returns``; model tests ``test_dr8_*``
   * - DR9
     - A shot during the readout changes N and the sub-frame count while the
       old frame is still being corrected, and the refused shot lowers the
       new frame's rates by 12.5%.
     - serious
     - N and P are latched at the start of the readout. A refused shot counts
       as dropped, not as fired, and not toward the eight.
     - bench run ``shots``; model test
       ``test_dr9_shot_during_readout_refused``
   * - DR10
     - A partition's Liberty model has no arcs for ports on its internal
       clk_h, so the top's run finds unconstrained endpoints on ``hs_*``,
       ``st_*`` and ``cfg_*``.
     - serious
     - Every partition port is launched or captured by a clk_core flop,
       enabled in the clk_h phase where the data moves at the clk_h rate.
     - ``signoff run --early`` at the top (run 003) and the routed top's
       whole runs (runs 008, 010, 015 and 025): constrained passes, 19 of
       19 items, on the partition's Liberty
   * - DR11
     - Clock trees built to 595 ps on clk_core and 714 ps on clk_h differ by
       119 ps at the read-data crossing, against 80 ps, since a divided
       branch carries about 170 ps of divider, gate and mux.
     - serious
     - Insertion delays are ceilings. Dividers are fed from the trunk ahead
       of the leaf tree, clk_core branches to crossing sinks and memories are
       padded, and the partition's boundary latency is stated for the top's
       tree.
     - flat crossing-skew and insertion-delay checks (``make check-crossing-skew``,
       ``make check-insertion-delay``) on run 008: 59.8 ps worst at the
       crossings at SS, insertion 554.2 ps clk_core and 576.1 ps clk_h. The
       partition's boundary latency is written with its views (run 009's
       second ECO: 362.5 ps at SS, 217.5 ps at FF). Run 010 fails: 155.5 ps
       at SS and 610.1 ps of clk_core insertion, since the top's routed
       gated branches came out up to about 90 ps later than their placement
       estimate. Run 011 balanced the leaves on the routed layout (top
       clk_core up to 564.5 ps, clk_q 527.6 to 537.2 ps, clk_h 501.4 to
       589.6 ps at SS before its route), and its route did not converge.
       Run 015 routed the same round incrementally and passes: 63.1 ps
       worst at the crossings at SS, clk_core domain 99.97 ps, insertion
       573.7 ps clk_core and 587.1 ps clk_h. The clean build's closing run
       025 passes: 78.4 ps worst at the crossings at SS (clk_q to
       clk_core), domains 83.8 ps clk_core and 99.0 ps clk_h, insertion
       587.9 ps clk_core and 629.5 ps clk_h
   * - DR12
     - The memories' Liberty charges 1.345 pJ per clock edge (6 mW each when
       running freely), and sign-off adds 4 mW on top, so the IR split was
       sized on a third of the current.
     - serious
     - Memory clocks are gated outside windows, readout and sweep, straps are
       sized from the sign-off power figure, and the integration notes state
       the feed pitch.
     - sign-off ``power`` and ``ir`` at the partition (run 009: 16.98 mW,
       0.251% drop); at the top, the grid derived in Specification, Power,
       took the flow's estimate from 3.58% to 1.20% on VDD (runs 008 and
       010), and the sign-off power and ``ir`` of runs 015 (77.63 mW,
       1.205%) and 025 (77.69 mW, 1.205%) pass
   * - DR13
     - A configuration change reaches the partition several cycles after the
       frame's first shot, so the first window uses old values.
     - minor
     - A pending set in each partition is loaded into the active set with
       the frame's first accepted shot.
     - bench runs ``shots`` and ``config_atomic``; model test
       ``test_case5_configuration_applied_whole_at_frame_start``
   * - DR14
     - The forwarded count has no age, so the first event of a new frame on
       the last bin written before the clear reads the old count.
     - minor
     - Forward only after a valid write in the previous cycle, and clear the
       forwarding register in the readout.
     - bench run ``correction``; model test
       ``test_dr14_first_hit_after_frame_clear_counts_one``
   * - DR15
     - Leaving the shift mode leaves the dividers in any phase until the
       next core reset.
     - minor
     - ``test_mode`` holds the reset sequencer in reset.
     - bench run ``test_mode``; scan shift check (``make check-scan-shift``)
   * - DR16
     - Events during reset cannot be counted, since the counters are in
       reset too.
     - minor
     - They are dropped uncounted, and only the sweep's drops are counted.
     - bench run ``reset_alone``
   * - DR17
     - About 1,400 hold and repair buffers per partition, for the memories'
       50 ps input hold and for hold in the shift mode, were missing from the
       budget.
     - minor
     - The partition's clock and repair budget is 2,000 instances.
     - run 002 (instances by kind after placement); run 009 (27,514
       placed cells at sign-off, 56.7% utilization), rebuilt byte for byte
       in the clean build of run 025; run 007 (27,463 placed cells at
       sign-off, 50.6% utilization)
   * - DR18
     - A 44 um top strip leaves 2 um beside the 42 um result buffers.
     - minor
     - The top strip is about 52 um.
     - run 003 (top floorplan picture), the floorplan check in CI and
       runs 008, 010, 015 and 025 (routed top)
   * - DR19
     - One invalid level on one channel stops that channel's shot count, so
       the four partitions leave step and stay apart until reset.
     - serious
     - A shot with an invalid level counts toward the sub-frame's eight, its
       events are dropped and counted, and it is not counted in N
       (Interface, Events and shots).
     - bench run ``shots``; model test
       ``test_case1_invalid_level_on_shot_3``
   * - DR20
     - Behind a strong target the open trials D can fall to 1, so a single
       stray count there gives D at most h and the rate ceiling, and that bin
       becomes the strongest return.
     - serious
     - A level with 8 x D below N x P is blind, with weight 0 and rate 0 and
       not saturated (Interface, Correction and merge).
     - bench run ``returns``; model test
       ``test_case2_stray_count_behind_strong_target_is_blind``
   * - DR21
     - The top cannot tell whether the strongest return is saturated at the
       current level, so it cannot decide to step down.
     - serious
     - Each bin carries one saturation bit per level (``hs_level_sat``), and
       each return stores them (Interface, Outbound packets).
     - bench run ``returns``; model tests ``test_case3_*``
   * - DR22
     - With no return the level is held, so a level that is too low to see
       any target stays there.
     - serious
     - With no return the level steps up by one (Interface, Returns and
       power selection).
     - bench run ``returns``; model test
       ``test_case4_no_return_steps_up_from_0``
   * - DR23
     - A frame can start with half of a configuration packet applied, so one
       frame mixes two configurations.
     - minor
     - ``cfg_commit`` follows the packet's last register write, so all
       registers move together (Interface, Registers).
     - bench run ``config_atomic``; model test
       ``test_case5_configuration_applied_whole_at_frame_start``

Closure review
--------------

The closure plan after runs 007 and 008 was reviewed against the budgets
in the same way. Each finding below changed the plan before the runs that
cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - Run 008 was finished on run 007's views, which hold the partition's
       351.8 ps boundary latency, and still read about 20 ps worse flat than
       on the timing model at the boundary (hold -20.3 ps, setup -21.5 ps at
       SS). Balancing the top's tree moves the model and the flat figures
       together, so a repair on the model alone leaves about -20 ps flat.
     - serious
     - The flat and model reports of the two paths are compared arc by arc,
       and the gap is closed where it arises (Integration notes, Clock
       latency, states the boundary latency at SS and FF).
     - flat timing on runs 009 and 010 (``make check-flat-timing``); in
       run 022 the event inputs read 54 ps worse flat than on the model,
       and run 025 passes flat at +2.4 ps of setup and +5.4 ps of hold
   * - CR2
     - The 56% goal comes from finished areas. A placed partition reads
       about 1.5 points lower (49.3% placed, 50.6% finished in run 007), so
       a CI check of 56% on the placed block would fail every landing.
     - serious
     - The finished layout is judged against 56%
       (``make check-floorplan-figures``), and CI holds the placed block to
       the outline and a floor below 56%.
     - run 009; the floorplan check in CI
   * - CR3
     - 4,415 um2 at 56% over a 48.06 um core is 607.6 rows. 608 rows give
       a die of 8,173 um2, over the 8,170 um2 goal, and 55.96%.
     - minor
     - 607 rows: a 163.89 um core, a die of 8,159.7 um2 and 56.06%, with
       the rounding stated in Specification, Floorplan.
     - run 009 (``die_area_um2`` goal)
   * - CR4
     - The top's feed points were fixed rows in its sign-off configuration,
       up to y = 233.28 um. On the 222 um die they fall on no strap, and the
       drop analysis cannot run.
     - minor
     - The sign-off target writes the feed points from the built grid
       (``make power-sources-histogram_unit``), and Integration notes,
       Supply, states them per rail.
     - runs 010, 015 and 025 (``ir`` at sign-off)
   * - CR5
     - A buffer between the ``clk_core`` port and the dividers delays the
       divided clocks by about one buffer, against 20.2 ps of crossing
       margin at SS (59.8 ps worst against 80 ps).
     - risk
     - The top's tree script balances the clock groups after the buffer is
       in place, and the crossings are checked again at SS and FF.
     - run 010 (``make check-crossing-skew``) fails at 155.5 ps; runs 015
       and 025 pass at 63.1 ps and 78.4 ps

Release 1.0 review
------------------

Release 1.0 was tried as a new user would build it, and its records were
read against the specification's sign-off rule. Each finding below changed
the flow, the constraints or the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR1
     - One ``make signoff`` from an empty build folder at the release
       commit stopped in the top's first ECO round (GRT-0116), because its
       last pass routed every net again from scratch in a strip whose
       horizontal layers were at their limit. The release's own build had
       resumed the top from earlier commits' results.
     - serious
     - One clock pass, one repair round and a finishing round, each routing
       only the nets it changed; 10% layer adjustment on M6 and M7.
     - global routes of run 026's tree; run 027's top (3 extra iterations
       in place of 15); the post-route closure is not yet run
   * - RR2
     - A changed script in a kept build folder was not redone, and a fresh
       checkout against a kept build folder redid every stage, so a build
       could only be resumed by deleting results and setting dates back.
     - serious
     - Every layout stage is keyed on the content of the files it reads and
       of its input database (``flow/lib/stage_keys.py``).
     - run 027, stopped after the partition and resumed at another commit
       with the partition's 12 stages kept
   * - RR3
     - Four post-route ECO rounds of 15 passes made the top's build about
       five hours long, beyond one working window.
     - serious
     - As RR1.
     - not yet shown: run 027's top had not finished its detailed route
   * - RR4
     - The partitions' clock pins carried hold uncertainty alone, which
       replaced the clock's and left every setup check into a partition
       input without uncertainty (26.7 ps of the 54.4 ps gap at
       ``ev1_ts[3]`` in run 022).
     - serious
     - The pins carry no uncertainty of their own, so the clock's applies.
       A setup uncertainty on the pins would hold for clk_q too, which the
       ``sdc`` check fails below 106.7 ps.
     - CI's early run of the top (``sdc`` fails with the pin uncertainty of
       858ff45 and passes with f19a588)
   * - RR5
     - The partition's model read setup 27 ps (54 ps at the event inputs)
       more optimistic than flat timing, from the partition's own variation
       and from its single-valued arcs, which ignore the slew that the top
       delivers (229 ps at ``shot_start`` in run 025, 97.6 ps optimistic).
     - serious
     - Each input's arcs are raised to its worst check timed with the
       partition's derates, the slow view is written at a 60 ps input slew,
       and the model limits every data input to 60 ps.
       ``make check-flat-timing`` fails where the model reads more than
       3 ps better than flat.
     - correlation on run 028's layout, where the top holds every input
       to 60 ps: every class passes with f510fd3's model and within 3.9 ps
       with bd68a55's (Integration notes, Partition model against flat
       timing)
   * - RR6
     - The top's functional model had no arcs for ``ecmd_valid`` and
       ``ecmd_level``, so the chip could not time them from the hand-off.
     - serious
     - The model is written with clk_q declared on the ``clk_core`` port as
       its divide-by-four; the read-back fails on an output without an arc.
     - ``make handoff`` on run 025's layout; the read-back fails on release
       1.0's model (39 outputs without an arc)
   * - RR7
     - Each merge rewrote the partition's GDS time stamps, so ``make
       handoff`` beside ``make signoff`` failed its manifest.
     - minor
     - The manifest compares the partition's GDS with its source apart from
       the time stamps of its header and structures.
     - manifest cases: time stamps only pass, one changed coordinate and a
       cut stream fail
   * - RR8
     - Mutant survivors 14, 19, 102 and 104 of the partition and 25 and 105
       of the top had no failing test and no proof of equivalence.
     - minor
     - Unit benches at the partition boundary and for the readout, and the
       equivalence reasoning in the table below.
     - ``make ci-unit``
   * - RR9
     - The views writer raised each input's arcs from the first path group
       that the search returned, not the worst over every capture clock.
       ``scan_en`` took its setup arc from a clk_core register, 565 ps under
       the clk_h registers' check, and the model read the shift mode's
       control setup 564.7 ps better than flat on run 025's layout.
     - serious
     - Each input's arcs take the worst check over every capture clock, and
       the slow view the worse of the functional and shift modes.
     - correlation on run 028's layout with f510fd3's model: -10.3 ps
       (Integration notes, Partition model against flat timing)
   * - RR10
     - The model's single-valued arcs, written at the 60 ps slew limit,
       read the event inputs 15.3 ps worse than flat where the top drives
       them at 13 ps, and run 028's top failed sign-off by 2.2 ps at
       ``ev3_valid`` while flat timing passed it at +13.7 ps.
     - serious
     - Every setup and hold arc is a table over the pin's slew up to the
       limit.
     - correlation on run 028's layout with bd68a55's model: every class
       within 3.9 ps, the event inputs at +14.2 ps on the model; no top
       built on it yet (``signoff/pending``)
   * - RR11
     - The clock pass balances the top's clk_h registers to the clk_core
       target without counting the partitions' clk_h registers or the
       result buffers' clock pins, and run 028's clk_h domain spans
       131.0 ps against 100 ps (515.1 ps in a partition to 646.1 ps at a
       result buffer).
     - serious
     - The balance moved into the repair round's slow pass, on routed
       parasitics, and the clk_h root is delayed only while the top's
       latest clk_h leaf stays within 90 ps of the mean of the partitions'
       leaves, read from their views. Each result buffer has its own BUFx12
       fed ahead of the nearest clk_h leaf's driver, and a split leaf is
       fed beside its driver, so it keeps the leaf's depth.
     - repair round on run 028's layout and run 030's repaired top (run
       record 030): the top's clk_h leaves span 64.5 ps and the result
       buffers are no longer the latest; no flat skew check on a signed-off
       top yet (``signoff/pending``)
   * - RR12
     - Run 030's repair round stopped in its last detailed route at an
       unchanged register's scan enable pin without an access point
       (DRT-1231). A second route in the same session keeps the stopped
       router's design and ended with 259 violations.
     - serious
     - The pass lists the pin's net with the routed base's digest and
       stops, and the top's round runs again, routing the listed nets from
       new guides.
     - run 030: the listing and the second run of the repair round, 0
       violations (run record 030); the finishing round stopped at the
       same pin, so the list must pass from one round to the next

Mutants without a failing bench run
-----------------------------------

The sign-off mutants check leaves four mutants alive at the top and four at
the partition. Every top output was compared at every clk_core and clk_fab
edge, mutant against design, in the twelve bench runs and in 28 further
scratch runs (``test_mode`` raised at 66 offsets around a sub-frame's
close, a core reset in each of the 41 cycles after it), and none of the
eight changes one. Mutant 9 of the top (the first stage of the request
FIFO's pointer synchronizer without its reset) let ``s_axis_tready`` rise
about 3.5 ns early, and the bench's check of the rise after a core reset
(Interface, Resets) kills it. Four survivors are killed by the unit benches
of ``tests/unit`` (``make ci-unit``), run on a copy of the RTL file with the
mutant's change made by hand, since the sign-off bench reaches only the
unit's ports. Those benches are not part of the sign-off mutants check,
which still lists the four.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Mutant
     - Change
     - Why no port shows it
     - Test that fails on it
   * - top 20
     - test enable of one correction clock gate stuck at 1
     - the unit clocks all the time, but outside a readout its inputs carry
       no valid data, its valid flags reset, and the merge samples level
       data only with level 0 valid, so only power changes
     - none, equivalent in function
   * - top 23
     - reset left out of a level memory's read clock-gate enable
     - the only difference is clock edges during reset with the read enable
       low, which the macro ignores, so only power changes
     - none, equivalent in function
   * - top 25, partition 14
     - one partition's clk_h bypass select stuck off (top 25), the clk_h
       mux's bypass input stuck at 1 (partition 14)
     - with ``test_mode`` high the core reset is forced and every partition
       output is a clk_core register held by it. When ``test_mode`` falls,
       the clk_h reset holds every clk_h flop for about 20 clk_h edges
       before the core reset is released, so a stopped clk_h never reaches
       a port
     - ``tests/unit/boundary``: clk_h of every partition against clk_core
       through three test-mode entries
       (``test mode: clk_h of partition 0 is 0, clk_core is 1``)
   * - top 105
     - one boundary ``cfg_commit`` register inverted
     - the partition samples ``cfg_commit`` only in the clk_h-phase cycle, in
       which the value is right; the pin changes where clk_h does not rise,
       against Interface, Partition boundary, but no top port shows it
     - ``tests/unit/boundary``: ``cfg_commit`` may change at the partition
       pins only on a clk_h rising edge
   * - partition 104
     - ``rst_h`` left out of ``readout_control``'s stream enable
     - sign-off's mutant runs start every register at 1, where the stream
       enable is high and the clock runs until the reset acts. From a start
       with the enable low and the read address not zero, the first readout
       after reset starts at a wrong bin
     - ``tests/unit/readout``: three readouts after reset from eight random
       register states (seeds 1, 3 and 8 fail)
   * - partition 19
     - core reset of ``event_counted`` in ``event_input`` left out
     - equivalent. While ``rst_core`` is high the register follows
       ``counted``, which is 0 from the second reset edge because
       ``event_valid`` and ``window_open`` are reset, and its only reader,
       the pixel counters of ``channel_status``, stays in reset for the
       whole internal reset, which the sequencer holds for at least 32
       clk_core cycles after the dividers start (Specification, Release
       sequence)
     - none, equivalent
   * - partition 102
     - core reset of ``st_frame_last`` in ``channel_status`` left out
     - equivalent. The register takes ``frame_last``, which is reset at the
       first reset edge, so it is 0 from the second. The top reloads its
       copy at every edge of the reset, and afterwards only after a
       snapshot that reloads ``st_frame_last`` first. Only a one-cycle
       ``rst_core`` at the partition pin would show it, which is outside the
       sequencer's release rule (Specification, Release sequence)
     - none, equivalent

Port defects after release 1.0
------------------------------

Top-level simulations with legal input at the ports found the defects
below in the laid-out design. Their fixes change the RTL of both levels,
which were then laid out again.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PD1
     - With ``m_axis_tready`` low through three sub-frames, the third
       packet was dropped although the first had left 930 cycles before
       its power selection ended, because every packet took its buffer
       when its first bin reached the top. With WINDOW = 1 and the next
       sub-frame closing 1,063 to 1,073 cycles later, a packet was dropped
       while the previous one was still being written and the other buffer
       was free.
     - serious
     - A packet without a dump takes its buffer when power selection has
       finished, and one with a dump at its first bin. Only two full
       buffers refuse a packet.
     - bench ``packet_timing``
   * - PD2
     - A frame whose first shot came in the first cycle that accepts shots
       after the previous frame's last readout ran on the old WINDOW,
       FRAME_LEN and masks, because the active set could not load in the
       cycle of an accepted shot.
     - serious
     - The first shot of a frame loads the active set at its own edge and
       takes the pending window and pixel mask directly.
     - bench ``packet_timing``
   * - PD3
     - After a core reset during which clk_fab did not run,
       ``s_axis_tready`` stayed low for good, because the inbound port
       waited for a clk_fab sample of ``rst_q`` that never came.
     - serious
     - The inbound port holds its side of the crossing in reset for 8
       clk_fab cycles after it sees the core reset, and waits for nothing
       else.
     - bench ``reset_edges``
   * - PD4
     - A core reset stopped the dividers at its assertion, so the energy
       command registers on clk_q kept their values: ``ecmd_valid`` stayed
       high for up to 14 cycles into the release, and a command from before
       the reset was taken after it.
     - serious
     - The dividers run while the reset is asserted and are reset only in
       the release sequence. The command registers also take the
       clk_core copy of the reset. A command launched up to the third
       edge after the fall still lasts its one clk_q cycle, since the
       registered port cannot see the reset earlier, so ``ecmd_valid`` is
       low from the seventh edge, not the fourth.
     - bench ``reset_edges`` and the testbench's energy command monitor
   * - PD5
     - ``s_axis_tready`` stayed high for up to 9 test clock cycles after
       ``test_mode`` rose, and a read taken then was never answered.
     - serious
     - The inbound port's core reset takes ``test_mode``.
     - bench ``reset_edges`` (test mode over traffic)
   * - PD6
     - ``s_axis_tready`` fell combinationally with the asynchronously
       asserted core reset, so the sender and the port register could see
       a word on different sides of one clk_fab edge, and the packet after
       the reset was lost.
     - serious
     - ``s_axis_tready`` and the port register follow a copy of the core
       reset synchronized to clk_fab, and tready falls by the third clk_fab
       edge after ``rst_core_n`` falls or ``test_mode`` rises.
     - bench ``reset_edges`` and the testbench's tready monitor
   * - PD7
     - The four-state reset check simulated the RTL, not a netlist, with
       ``rst_fab_n`` released 722 ps after ``rst_core_n``. A netlist with
       that order keeps the inbound FIFO's clear unknown.
     - minor
     - The check simulates the final netlists of both levels with
       ``rst_fab_n`` 40 ns after ``rst_core_n``, the order that
       Specification, Resets requires of a four-state netlist simulation,
       naming both crossings that need it.
     - ``make check-four-state-reset``
   * - PD8
     - A global-route hold pass that found hold met wrote its setup guard's
       dont-touch flags into the database, and the partition's first ECO
       pass stopped on ODB-0372 when setup repair swapped a pin on a
       guarded net.
     - serious
     - The guard is lifted on both branches of the pass.
     - run 031
