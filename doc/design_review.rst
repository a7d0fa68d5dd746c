Design review
=============

Each row is a fault found in the plan before design work, with a case that fails, its severity, and the fix that is now
part of the design. Rows R1 to R12 come from the first pass over the plan, cases 1 to 3 from the second, and the last two
rows from the protocol models, which found them after the plan was fixed. The last column names the test or run for each
row and its state at commit 0c8474d, where all twelve testbench runs pass. Testbench runs are ``+test=NAME`` of the top-level testbench, and the models run
with ``make model``. A row whose test fails or does not exist yet is not covered.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 28 27

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Test or run, state at 0c8474d
   * - R1
     - All periods 10 and the release at 990. Link 0 waits on a head for edge 1160 (t = 1150) with 31 more updates for 1160
       behind it. G = 1200 counts the waiting head as settled, the release runs on to 1170, and the queued updates are
       dropped as late. An update still in the mapper at the grant can also land after its edge is left.
     - high
     - A lane allows a grant only once every update shown at its settled snapshot has passed its bank write. A waiting
       head allows at most its own timestamp, and G_eff is the least of the lanes. The grant promise is per edge.
     - Both models pass. window passes, with the grant swept against an update in the mapper, a waiting head arriving
       around a grant (which deadlocked the release until commit 382ce1a) and a grant over a busy bank.
   * - R2
     - The last word of slot 5 is picked while the vector for the next instant is read from the ring, and a bank write
       for slot 6 lands in that cycle. Slot 6 looks empty, and the word leaves 16 edges late or is overwritten.
     - high
     - A bank write that matches the current or the prepared vector sets its bit there in the same cycle.
     - release_pipeline model passes, and fails with ``update never released`` without the bypass. ratioed and window pass
       with a write in the advance cycle.
   * - R3
     - With fabP_ready registered, ready low in one cycle and high in the next sends a word twice, or loses one when
       ready falls. Only one word every other cycle is safe.
     - high
     - fabP_ready drives the output register's load enable directly. A registered copy steers staging and the pick.
     - stalls passes (full staging drains at one word a cycle, random ready with every word once and in order).
   * - R4
     - With even domains on one port and odd on the other, 13 full domains give 1.86 words a cycle, and periods 2 and 3
       give 1.25.
     - high
     - Either port reads any bank, and the pick takes the two fullest banks. Two a cycle holds unless one bank has more
       than half of an instant's words.
     - workload passes at 2.000 updates per cycle (DOMAINS 12). ratioed passes.
   * - R5
     - A 4-bit slot tag cannot tell edge 1000 from edge 2600 of one domain, and the fabric never learns that an instant
       is complete.
     - medium
     - Beats leave each port in instant order. The final beat of each instant has fabP_last, and a port without words
       sends one empty beat with last.
     - The scoreboard checks framing in every run. wrap and ratioed pass, and the release_pipeline model checks framing
       and passes.
   * - R6
     - A core reset in mid-stream makes the receiver resume on a value flit and take it as a header, and flits refused
       during the reset never return their credits.
     - high
     - Flit position counts from link reset only, and the partner restarts with a header. During a core reset the link
       side discards whole updates and returns their credits when it ends.
     - resets and reset_min pass, with each reset at every flit position (framing was lost after a core reset of minimum
       length until commit 382ce1a). The models have no resets.
   * - R7
     - A header for a domain that is not tracked, or that has no period, waits at the lane head for good, and the
       link's credits stop without an error.
     - high
     - Each domain has an enable bit that needs a nonzero period. Updates for a disabled or untracked domain are dropped
       and counted, and their credits return.
     - errors and registers pass.
   * - R8
     - The release is idle with its gate shut and 40 occupancy bits set when core_rst_n falls. The gated flops get no edge
       and keep their state, and old words are released after the reset.
     - high
     - Every enable flop ORs in the synchronized core reset, and the core reset's minimum length counts that cycle.
     - gates and resets pass. The four-state reset simulation does not exist yet.
   * - R9
     - Enable flops on the trunk tap are clocked at 170 ps while the leaves are at 330 ps, a skew of 160 ps against 80.
     - high
     - Enable flops, synchronizers and the reset chain hang on a branch padded to within 40 ps of the leaf latency. The
       enable path keeps ample slack to the gate's early clock.
     - The skew and enable-timing scripts do not exist yet, because the clock tree is not built.
   * - R10
     - A core of (7,500 + 8,520) / 0.52 = 30,800 um2 places at 55% to 61% once scan flops, hold buffers and the tree are
       in.
     - high
     - The core is derived from the placed area, including scan flops, hold buffers, the tree and repair, and derived
       again from each synthesis.
     - The CI floorplan check exists and passes on the placed design: 53% at the placements of commits 382ce1a and
       098b5df.
   * - R11
     - The egress gate clocks about 3,300 flops along the east edge, about 190 ps below its tap against 160 budgeted, 360
       ps in all.
     - medium
     - LVT clock cells, M7 spines for the egress and ingress regions, each region budgeted from its sink count, and 330
       ps nominal so the derated figure stays under 350 ps.
     - The trunk report and insertion script do not exist yet, because the clock tree is not built.
   * - R12
     - Four calendar banks stacked in one column take 168 um of the west edge, where FIFO0 and the register port also
       sit.
     - medium
     - The calendar is a two-by-two block in the south-west, two columns facing across a channel.
     - The CI floorplan check (macro legality, channels, orientation, calendar in the south-west quarter) exists and
       passes on the placed design.
   * - Case 1
     - The pick empties instant 1000 while the grant is still 1000, and the word carries last. An update for edge 1000
       then arrives, which is allowed, and leaves after the beat that closed the instant.
     - high
     - A word carries last only if the advance happens in its pick cycle. Otherwise each port closes the instant with an
       empty beat with last at the advance, even after words.
     - The scoreboard checks framing in every run, and the release_pipeline model passes. window passes with the case
       itself.
   * - Case 2
     - A word of (domain 3, group 5) leaves on port 0, and its repeat in the same instant is picked for port 1. With port
       0 stalled, the fabric sees the new value before the old one.
     - high
     - The release records the releasing port of each (domain, group) in the current instant, and a repeat goes only to
       that port. If both picks need one port, only the fuller bank's pick goes.
     - stalls (repeats with the first port stalled) and ratioed pass. The release_pipeline model passes.
   * - Case 3
     - After a core reset alone, the entries dropped with the pointers and the entries freed but not yet credited are
       never credited, so the sender holds fewer credits after each reset.
     - high
     - When the core reset ends, the link side returns every credit the sender lacks, the limit minus the credits
       outstanding.
     - resets passes and checks that every credit returns after a core reset alone. reset_min and credits pass.
   * - Head wait
     - Found by the message model. U0 for edge 1 waits in a bank queue while the head behind it waits beyond the window.
       The head allows min(G, t_head) = 2 at once, the release leaves instant 1 with its slot still empty, and U0 is
       written after its edge was released.
     - high
     - A waiting head allows min(G, t_head) only while its lane's count of issued but unwritten updates is zero.
     - messages model passes, and ``make model-faults`` shows the trace without the rule. window passes its case of this
       trace (model case 1), which fails when the rule is removed from a copy of the RTL.
   * - Late write
     - Found by the pipeline model. The second of two writes of one word lands in the cycle of the first word's pick. Its
       bit is set again after the pick clears it, the read already returns the new value, and the word leaves twice.
     - high
     - A registered write that matches a pick of the same cycle or the read register of the previous cycle sets no bit
       and counts one duplicate.
     - release_pipeline model passes, and ``make model-faults`` shows the trace without the rule. stalls passes its case
       (model case 2), which sweeps the second write across the pick and fails when the rule is removed from a copy of the
       RTL.
   * - Power-up reset
     - Found by the four-state reset check. core_rst_n and cfg_rst_n fall together from an unknown state and the core
       pin rises after 24 ns. The port side has not yet reset its request level, so the core synchronizes an unknown
       request, performs an access with unknown words, and every core and link output is still unknown 2,000 cycles
       later.
     - high
     - Interface (Resets) now asks 37 ns of core reset when the core and the register port are reset together, three
       cfg cycles for the port to drop its request and five core cycles to see it.
     - ``make reset-xcheck`` passes at 36 ns from the unknown state. Its first run, at 24 ns, failed as described.
   * - Limit reload
     - Found by reasoning on the crossing list. A CREDIT_LIMIT write still requested when a core reset ends is performed
       again at once, so the held limit changes about 4.7 ns after the reset. The link side loads the held copy on its
       reload term, which stays high one link cycle after the synchronized core reset falls, so the last reload can land
       while the held word changes and capture a mix of old and new bits (64 to 63 seen as 127). A sender that held all
       its credits could then get one more before the toggle corrects the limit.
     - medium
     - Fixed in link_receiver. The reload term now follows the link reset alone, and while the synchronized core reset
       is high the link side sets its limit to 64, the reset value of CREDIT_LIMIT, instead of loading the held copy.
       The pending write then reaches the link side through the toggle only. Flipping the toggle once after the reset,
       the first proposal, does not close the window, because the load from that flip can land up to four link cycles
       after the reset ends, while the write changes the held copy.
     - credits passes its limit reload part (24 writes pending across a core reset, every sender holding its 64
       credits), which passes on the old RTL as well, since zero-delay simulation never mixes bits. The same test under
       the crossing model of ``tests/cases/limit_crossing.sh`` (a random extra link cycle on the core reset
       synchronizer, and a mix of old and new bits for a load within 1.176 ns of a change of the held copy) failed on
       all 8 seeds before the fix ("link 0: sender holds 65 credits, more than the limit 64" after a load that took 90
       while the copy changed from 64 to 63) and passes all 8 after it.
   * - Limit write before a core reset
     - Found with the crossing model above. A CREDIT_LIMIT write performed one to four core cycles before a core reset
       takes effect changes the held copy twice in quick succession, first to the new value and then to 64 by the reset.
       The link side's load for the first change can land while the second one is in flight, and before the link side
       sees the reset, so it can take a word made of bits of both.
     - medium
     - Fixed in release 1.2 by an ECO (Credit limit fix for release 1.2 below). The copy changes at most once in seven
       core cycles, and the core reset reaches it six cycles late.
     - The crossing model reached the window twice in 480 trials on release 1.1, both times below 64. Over 12,000
       trials the same model later gave 115 mixed loads, some above 64 (63 to 64 loaded as 91 and 97), and a sender
       holding 65 credits. See the section below for the tests of the fix.

Clock tree redesign
-------------------

The clock tree was rebuilt after flow run 9 missed the insertion limit (Specification, Clocks and the trunk). Before it was
built for the flow, the requirements, the specification's floorplan, clocking, gating, scan and power sections and the
new plan went to a reviewer with no part in it, who recomputed the stage delays from the kit's Liberty and per-layer wire
values. Its findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 28 27

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - C1
     - The common hub sends the west regions' clock east and back. The path to the west end of the ingress band runs about
       424 um of trunk, tap and local tree where a direct line from the corner is about 211 um, so the plan's own trial
       ended at 401.5 to 449.6 ps at SS on placement parasitics, over 350 ps even at its earliest sink.
     - high
     - The hub is gone. Each gate and the ungated flops get a line of their own from the root buffer. The same trial then
       gave 331.5 to 391.2 ps. The limit stays missed at the latest sinks (listed as clock_insertion).
     - ``make clock-report`` on the final run.
   * - C2
     - A macro clock pin loads about 25 fF, as much as fifty flops, but counted as one sink of a 24-sink leaf. Two macro
       pins in one leaf give about 79 ps of slew at SS and 56 ps at TT at the leaf, near the kit's 60 ps.
     - high
     - Every macro clock pin gets a leaf buffer of its own, and flop leaves hold at most 20 sinks within 30 um. Clock pins
       over 45 ps at SS in the trial fell from 137 (worst 67.3 ps) to 4 (worst 51.4 ps).
     - Sign-off clocks (clock-pin slew at TT) on the final run.
   * - C3
     - The scan_clk legs were padded with RVT BUFx2 delay cells, which speed up more from SS to FF than the SLVT tree.
       About 300 ps of padding at SS would leave the cfg flops about 50 ps early at FF, against output hold in shift.
     - medium
     - The leg delay cells are SLVT BUFx4, the family of the tree, so the legs scale with it. The shift hold repair times
       the gated registers too (test_mode free) and pads what remains.
     - Sign-off slack hold/shift and output_hold/shift at SS and FF on the final run.
   * - C4
     - The outline still allowed 4% and 490 um2 for the tree, the repair and the hold buffers, so run 9 placed 54.9% in a
       199.85 x 215.73 um core against the specification's 52%.
     - medium
     - The allowances are set from run 9 (Floorplan settings), which gives a 205.31 x 221.67 um core and a 209.63 x
       225.99 um die (47,374 um2, within the outline goal of 47,500 um2).
     - ``make outline-check`` and the sign-off goals check on the final run.
   * - C5
     - The ingress and release enables take the other regions' work terms. If a term came from the one-cycle pick, it
       would cross about 143 um on the block's tightest cycle.
     - medium
     - No change. The enable flop registers the term beside its gate, and the enable-timing check times every path into
       an enable flop and on to its gate at SS against the gate's own arrival, whatever its source (run 9: worst
       +477.1 ps). Sign-off times the paths into the enable flops as well.
     - ``make enable-timing`` on the final run.
   * - C6
     - The specification called the clock cells SLVT in one section and LVT in another.
     - low
     - Cells and thresholds now says SLVT.
     - None needed.
   * - C7
     - The enable lead was given as about 150 ps, but the earliest gate sees its clock up to about 240 ps before the
       latest ungated leaf.
     - low
     - The text says up to about 240 ps.
     - ``make enable-timing`` reports each gate's slack.

Clock tree for release 1.1
--------------------------

Release 1.0 missed the insertion limit at SS (389.2 ps in flow run 12). Before the tree of release 1.1 was built, the
requirements, the specification's clocks and gating sections and the new tree plan went to a reviewer with no part in
it, who modelled the plan's structure on run 12's own leaves and sinks with stage costs read from run 12's routed
database, and probed single lines on a small layout. Its findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 28 27

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - T1
     - The plan's sum for the farthest ingress sink (392 um from the pin) was 304 ps, but the model gave about 381 ps.
       The plan took 0.45 ps/um for the lines where run 12's stages cost 0.45 to 0.58 ps/um, counted one line where a
       line from the root to the gate and another from the gate to the spine each start with a buffer, took 23 ps for a
       gate that drives eight lines (about 41 ps) and 97 ps for the local levels (111 ps).
     - high
     - The gates (ICGx8DC) stand in a row beside the root buffer and drive one line to every spine, with stages of up
       to 175 um on M6 and M7. Trial 14f reached 321.5 ps at the tree stage and 346.1 ps on global-route parasitics.
     - ``make clock-report`` on runs 15 and 17: latest sink 327.5 ps at SS, 56.5 ps of skew. The latest path of each region is in the run record.
   * - T2
     - The gate's enable has about 700 ps to spare, but the path into the release enable flop had only 24.1 ps in run 12.
       Moving that flop beside a gate at the root would add about 95 um to it and end near -50 ps.
     - high
     - The enable flops and their inverters stay where placement put them, beside the logic of their terms, and only
       the gates move.
     - Sign-off setup at SS on run 17 (+7.8 ps), and ``make enable-timing`` (worst +496.8 ps, release gate).
   * - T3
     - Padding is chosen at SS, and BUFx2 pads speed up more from SS to FF than the lines (0.60 against 0.76). A release
       to egress path went from 48.5 ps to 8.8 ps of hold slack in the model.
     - medium
     - Hold repair at the tree stage and at global route works on the new tree's own arrivals at FF, and the ECO repairs
       what extraction shows.
     - Run 15 ended at -5.6 ps at FF after one ECO round, so the ECO now runs a second func round. Run 17: +8.0 ps at FF
       in both modes, 4,333 hold buffers (4,457 in run 12 by the same count).
   * - T4
     - The scan_clk legs are balanced on the mean core latency, which does not see the write-pointer synchronizers. In
       the model their shift hold at FF fell from 19.0 to 29.6 ps to -0.3 to 10.4 ps.
     - medium
     - No change to the legs. The shift stage repairs hold with test_mode free, on the built tree, and the ECO ends with
       a round on the shift constraints.
     - Run 16 missed shift hold at FF by 3.0 ps on six write-pointer synchronizers, as the finding said. Run 17, with
       the shift round: +8.0 ps at FF, +25.0 ps at SS.
   * - T5
     - The wide-wire rule brings nothing that sign-off can see. The kit's extraction rules hold one width per layer, so
       OpenRCX gives a 0.16 um M7 wire the resistance of a 0.032 um one (1,118.9 against 1,129.3 ohm for 89 um), and
       with the flow's clock range of M4 to M7 the router put the ruled lines on M4 and M5, where the rule did not apply.
     - medium
     - No rule. The gain comes from the layer instead: the tree's own nets are held to M6 and M7. A probe on one line
       (runs/probes/ndr_line_probe.tcl) routed the rule clean, 0 violations, and is kept as a record.
     - The probe's record in the run record of release 1.1.
   * - T6
     - The spines' south-west corners, where the plan put the gates, lay inside a macro for four of the seven gates, and
       14 of 60 spine points lay on a macro, so the legalizer would move them after balancing.
     - medium
     - Tree cells that would land on a macro or its halo move to its west or south side, toward the root. The gates
       stand beside the root. Macro leaves stay at their pins.
     - The tree stage's legalization in run 15 moved no cell more than 6.3 um.
   * - T7
     - A pad was added while a line's latest sink stayed 12 ps under the target, but a BUFx2 pad costs 15.7 to 27.5 ps,
       so a pad could overshoot the latest sink. Placement estimates were also off by up to 24 ps after routing.
     - medium
     - The step is 20 ps and the skew goal 40 ps.
     - Skew in ``make clock-report`` on run 17: 56.5 ps at SS, 51.0 at TT, 52.0 at FF. The block's latest sink is a
       padded one, 4.1 ps after the farthest unpadded ingress sink.

The probes behind T5 also found a fault of the flow itself. Global routing read the constraints only after routing, so
it found no clock nets (GRT-0019 reported 0), and the clock layer range of M4 to M7 had no effect: the clock nets of
releases up to 1.0 were routed on M2 to M7 like signals. The global routing stage now reads the constraints first.

Credit limit fix for release 1.2
--------------------------------

Before the ECO's patch was written, the requirements, the specification's crossing and reset sections and the planned
fix went to a reviewer with no part in it, who tried to break the plan with concrete timelines and simulated the plan
coded into a copy of the ingress. Its findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 28 27

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - L1
     - A CREDIT_LIMIT write performed while the core sees a link reset is held back until seven cycles after the link
       reset ends, so the reload at the end of the link reset takes the old limit, and the new one is in use about
       22 ns (17.4 link cycles) after link_rst_n rises. With a long link reset that is more than 40 link cycles after
       cfg_ack. Lowering the limit from 64 to 4 inside such a reset gave "sender holds 5 credits, more than the limit
       4" against the old bound.
     - medium
     - Interface (Links, Credits) now gives the bound as 40 link cycles after cfg_ack or 20 link cycles after
       link_rst_n rises, whichever is later, and the row for a register access during a link reset points to it. The
       RTL alternative, holding the flush acknowledge until the copy has been loaded, would lengthen the first-credit
       bound and touch the lanes.
     - The credits run lowers each link's limit from 64 to 4, 9, 2 and 6 inside a link reset that ends about 75 link
       cycles after cfg_ack, with the bench's credit cap on the new bound. It passes on the patched RTL, and fails with
       the cap's bound cut to 10 link cycles (3 errors) or set to release 1.1's 40 cycles after cfg_ack (5 errors).
   * - L2
     - The counter stops while the ingress gate is closed, so a write into an idle region is copied 7 or 8 core cycles
       after it is performed, not 1. The bound still holds.
     - low
     - Kept. The specification gives 1 to 8 cycles.
     - The reset steps of ``make limit-crossing`` run with the region's gate as designed and held open, and pass both
       ways.
   * - L3
     - The existing limit reload test runs with the ingress idle, so by L2 it never reaches the tightest case, a copy
       in the cycle before the reset is seen, seven cycles ahead of the reset's own change.
     - medium
     - A directed sweep with the region's clock running was added.
     - ``make limit-crossing``: the tightest case came up 224 times with the gate as designed and 192 times with it
       held open over 8 seeds, the closest two changes of the copy were 8.232 ns (7 cycles) apart, and no load was mixed.
       On release 1.1 every run fails, with 51 to 216 changes closer than 7 cycles.
   * - L4
     - If the reset's own change of the copy did not reload the counter, the seven-cycle rule would depend on the reset
       length: a 3-cycle core reset, or a scan state with no reset after it, could let a pending write follow the reset
       change three cycles later.
     - low
     - The counter is also loaded while the delayed reset is high, so the rule holds for any reset length and any
       scan state. The copy after a reset moves to about 13 cycles after its end.
     - A core reset of 3 internal cycles, below the minimum, in ``make limit-crossing``: no two changes of the copy
       closer than 7 cycles in 16 runs (release 1.1: about 200 a run). In the same short reset inside a link reset, the
       reset's change of the copy can still meet the reload after the link reset, once the link side's own core reset
       override has ended, and 28 to 45 loads a run took a value the copy never held (19 to 64 loaded as 82). The case
       lies outside the minimum lengths of Interface (Resets), so the run counts these loads and does not fail on them.
   * - L5
     - The records understated release 1.1's fault: the mixes also go above 64 and give a sender 65 credits.
     - low
     - The row above and the sign-off open list were corrected.
     - Crossing model, 200 seeds of 60 trials on release 1.1: 23 seeds fail, 115 mixed loads.
   * - L6
     - The load window is 6.65 ns once the clock latency between the trees is counted, not 6.3 ns, and the crossing
       list's reason still named a reload after a core reset, which release 1.1 had removed.
     - low
     - The specification gives 6.65 ns and 1.58 ns of margin, and the crossing list's reason was corrected.
     - None (text).
   * - L7
     - The nine new flops need scan stitching.
     - low
     - The ECO stitches each into the chain of its clock leaf.
     - ``make eco-scan-flush`` on the ECO's netlist.

The reviewer found these cases safe: a write performed up to eight core cycles before the core reset, a write in the
first cycle after it, the register port's own reset, a link reset with no write pending, core and link resets in either
order, back-to-back writes to two lanes, every reset at its minimum length, scan shift followed by a core reset,
power-up, the ingress gate closing with a change pending, and skew on the copy's bits. No minimum reset length changes.
Scan shift, power-up and skew were reasoned, not simulated. The coverage exclusion of the link receiver's clamps stays
true: the copy takes only the register's stored value (1 to 64) or 64.

Grant allowance for release 1.3
-------------------------------

Before the ECO's patch was written, the requirements, the specification's grant, lane and release sections, the
pipeline model and the planned rule (a lane allows a grant, or the edge of its last snapshot update, while that update is
still being mapped) went to a reviewer with no part in it. The reviewer worked cases through the rule, ran the bench on
two versions of the patched lane, built a directed bench of its own and checked the landing arithmetic apart. Its
findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 28 27

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - G1
     - The first form of the rule decided in one cycle, from the second mapping stage's registers to the allowance
       register, through the slot's compares, the choice of the rise, an 18-bit add and the compare with the grant. The
       lane alone, synthesized with the flow's settings and ideal wires, missed 1,176 ps at SS by 111.7 ps on that path
       (37 cells deep), where release 1.2's lane has 107.4 ps to spare. The ECO's own edit of that form gave -1,876 ps on
       placement estimates.
     - high
     - The landing edge's sums are formed for every value of the quotient's last two bits side by side, with
       compares of the lane's own, and the choice comes last. The edge is registered and compared with the grant in the
       next cycle, whose allowance goes straight to g_eff's lane register, while the lane's own allowance register
       keeps release 1.2's logic and is held back from g_eff until it catches up (Specification, Release and grant).
       g_eff still takes the allowance at the same edge.
     - On the ECO's database (flow run 27) the func repair meets setup at SS with 5.8 ps to spare on estimated wires,
       with no start cell moved or resized. ``make release13-latency-grant`` still gives 18 cycles at most.
   * - G2
     - An update whose header was mapped with run 1's table and whose value waits in the FIFO while run is clear can
       take an early allowance from that stale mapping. With run 2's table it lands on 1236, the release leaves 1236
       one cycle before the bank write, and the word leaves 16 edges late, with no counter.
     - medium
     - The rule needs the table ready (table_ready), which is low while run is clear and in the reload cycle. After
       that the run start's remap flag holds the update back.
     - ``+test=grant_restart`` of the patched bench, which sign-off's latency run also takes, sends the header under
       run 1's table, holds the value back until run is clear and restarts with a table under which the update lands on
       run 2's instant 0, behind a grant of the old edge or above it. It passes on release 1.3's RTL in 20 seeds and
       fails in all 20 with the table condition removed. Of the reviewer's four directed variants, the two that land on
       run 2's instant 0 fail without the condition, and the two that land on instant 1 pass either way.
   * - G3
     - A calendar with a zero delta puts two instants at one time. The release can then leave the first instant of the
       update's time into the second, with an allowance equal to that time, before the update is written. Release 1.2
       fails the same way for an update that lands exactly on the grant and arrives after its sample.
     - low
     - Interface (Time) now requires every delta to be at least 1. The bench's calendars already meet it, since the
       stimulus merges domains due at one time into one entry.
     - The reviewer's directed zero-delta case. None in the bench, which never writes a zero delta.
   * - G4
     - Interface (Time grant, Performance at the ports) and the specification described release 1.2's rule and its
       latency exception.
     - low
     - Both were rewritten for release 1.3, and the latency table applies the limit in every row.
     - None (text).

The reviewer found these cases safe: two updates in one lane landing on and below the grant, in both orders and with an
order error, four lanes at grant offsets 0 to 7 (8 seeds of 60 rounds), a core reset or a link reset in mid-snapshot and
after a partial allowance, a waiting head beside the rule, a drop taking the full allowance, scan, and the landing
arithmetic (57.7 million cases over periods 1 to 65535, edges at the 48-bit wrap and the 2^17 range ends). A late update
from a master that broke its promise was reasoned only: it is handled as in release 1.2, and Interface gives no outcome.
Module-level synthesis put the rule's cost at about 1,460 cells a lane.

Release 2.0
-----------

The waiting head's bound, the timestamp step of the early allowance and g_eff's per-lane compares went to a reviewer
with no part in them, with the requirements, the interface's link, grant and performance sections, the specification's
mapping, grant and latency sections, the RTL and the pipeline model. The reviewer traced the rules through the RTL, ran
the patched bench with directed cases of its own and ran three variants of the model. Its findings and what followed:

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 28 27

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - R1
     - Domain 0 has its edges at 1100, 1110 and so on, and every other domain at 1105, 1115 and so on. The release
       stands in 1100, and seven words for 1110 on link 1 keep it in 1110 for a few cycles. Link 0's head (domain 0,
       t = 1255) waits with its bound at 1115, and behind it comes an order error (domain 0, t = 1108). With grants
       1110 to 1250 the release leaves 1110 while the order error is being mapped, and its word leaves in 1270, with
       COUNT_LATE at 0. The documents named only other domains' instants for this outcome.
     - medium
     - The bound lets the release pass every instant above the last edge of the head's domain at or below t_head - 15
       x P_d, and that includes the domain's own next edges when other instants lie between them. A bound at the
       head's next own edge would have removed the own-domain part only. Release 2.1 replaces the bound by an edge
       bound (below).
     - ``make head-order-own-domain`` runs the case. It passes on release 2.1, and ``make head-order-release20``
       shows it failing on release 2.0 in every seed.
   * - R2
     - The latency limit is missed when the empty instants that the grant opens lie above the update's timestamp,
       which the timestamp step cannot cross: 19 cycles with three such instants (domain 0 at a period of 448, the
       others at 112, t = L - 447, one launch phase), and in the even plan 19 with four empty instants and 20 with
       five. Over every launch phase the bench's rows give 20 with three instants above the timestamp and 19 with two.
     - medium
     - The release moves one instant a cycle, and only instants at or below the timestamp can be crossed before the
       landing edge is known. The signoff open list gives the measured figures (latency_crossed_instants).
     - ``make latency-crossing`` runs those rows and fails on them, as a listed miss.
   * - R3
     - ``make model`` passed with the old bound as well, so it did not check the new one, and the order restart run
       stopped at the first late drop.
     - low
     - With the order restart in ``make model``, a late drop behind the restarted head now counts as a drop. The
       model passes with the new bound and fails with the old one.
     - ``make model`` and the fault variant head_own_stamp of ``make model-faults``. The second case of R1 is outside
       the model, whose two domains have periods of 1 and 2.
   * - R4
     - A comment in g_eff.sv still described the early allowance as arriving a cycle before the lane's register.
     - low
     - Corrected. It changes no logic.
     - None (text).

The reviewer found these safe by reasoning: the timestamp step with a header whose value has not arrived, dropped
updates, disabled links, a retried waiting head, a newer grant arriving mid-way, flushes, core resets, run clear and run
start; the early value in the lane's own allowance register beside the full allowance and the head's candidate; the
bound's arithmetic modulo 2^48; deadlock with the grant below the bound, interleaved domains, waiting heads on several
lanes and a disabled head domain; and rule 3 without g_eff's two stages, where a bank write counted in cycle k + 1
reaches the earliest advance in k + 4, two cycles after the occupancy bit shows. Resets during an early allowance were
reasoned only, and the timing of the per-lane compares was left to the flow.

Release 2.1
-----------

Release 2.1 removes the cause of R1. A waiting head no longer gives its lane an allowance below G. The lane allows its
tracked grant with an edge bound, the head domain's edge E_d that the head's lookup read, and g_eff lets the release
leave an instant only if its time is at or below every lane's edge bound. The release then stops in the instant right
after the last edge of d that it must leave, and the updates behind the head are read only after the head maps, which
is after that edge has been left. Each of them lands on an instant that the release cannot leave before the lane allows
G in full, or on one it has left already, which the lookup sees as late. No slot can then name an edge 16 periods later.

Its models, its reasoning and its layout are superseded by release 2.2, which keeps the bound's purpose and changes its
value and its length (below). The intrinsic case stays: an update behind the head that lands on an edge which the
release must leave is dropped as late, and counted (``make model-order-restart``).

Release 2.2
-----------

Release 2.2 keeps release 2.1's edge bound for the updates behind a waiting head and changes what the bound is and how
long it lasts (Specification, Release and grant, Waiting head). The lane keeps its tracked grant while the head waits
and allows the newest grant under the bound, the bound steps one period a cycle towards the last edge of the head's
domain that the release must leave, and it includes the last full allowance less one. The bench's throughput cases
(``make throughput``) and both protocol models (Protocol models, Results) cover the rule, the full allowance under the
bound with writes in flight among it, at the models' size of two domains and four or five instants. The following was
reasoned, not checked by a model or a formal tool:

- The allowance falls from the newest grant to the tracked grant at the edge that clears the bound, and g_eff takes
  both at its next edge. A ready bit registered a cycle earlier was decided under the bound, which is safe on its own,
  because it lets the release leave only edges that the head needs left and instants below a grant allowed in full.
- B is always at or below the head's last edge to leave, because it starts at an edge that the head's lookup read and
  steps only while the next edge also lies 16 periods or more below the head's own edge. The step compares the sign of
  a 48-bit difference, which is exact while the head is less than 2^47 above B.
- F - 1 holds only instants below a grant that the lane has allowed in full. The head and every update behind it reached
  the pins after F was sampled, so by the master's promise none of them lands below F.
- A lookup repeated because the table moved keeps B. A run start marks the head for a new lookup, the lane gives no
  head allowance while that mark stands, and the new lookup starts B again from the reloaded table.
- No deadlock: the tracked grant's snapshot holds the head, but the newest grant brings the head into the window, and
  once it maps the full allowance depends only on the lane's own snapshot and writes.

Release 2.3
-----------

Release 2.3 mends two faults of release 2.2's waiting-head rule, each shown by a bench case that release 2.2's RTL fails
in every seed at DOMAINS 12 and 16 and release 2.3's passes (Specification, Release and grant, Waiting head).

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix
     - Test
   * - A run start under a waiting head, with a new plan in which the head lands within the window: the bound B of the
       old plan and the newest grant's allowance survive the run start, so the release crosses instants 0 to 13 before
       any of the 13 updates behind the head is written. Six are counted late and seven leave 16 periods late (word 0
       in instant 17). With PERIOD[0] = 20 the head still waits and the word due in instant 1 is dropped.
     - Words lost or misplaced
     - A run start ends the edge bound, and the allowance falls to F - 1 (or none) until the head's lookup in the new
       plan takes a new one.
     - ``make run-start-head`` (PERIOD[0] 100, 50, 20); ``make run-start-head-release22``
   * - A late first grant: its snapshot holds the waiting head and about seven updates behind it, whose writes wait for
       the bank that the release reads in every cycle of a one-bank instant. The bound stays at instant 0 until they
       are written, so instant 1 takes 39 cycles and instant 2 36 where 16 are due (full drain: 61 to 63 where 48 are
       due). With the previous run's grant repeated, every stored instant took 39 cycles.
     - Throughput
     - The lane reads ahead the headers behind the head up to a settled grant's pointer, and the bound rises to the
       lowest of their timestamps, the head's and that grant less one. A repeated grant already allowed takes no
       snapshot.
     - ``make throughput-late``; ``make throughput-late-release22``

Both protocol models carry the two mends (Protocol models). ``make model`` passes with every cover hit (36.1 M,
39.1 M, 30.7 M and 30.3 M states), and ``make model-faults`` fails all 21 variants, among them the bound's L without the
head's own timestamp and without the cap at the grant less one. A variant that keeps the edge allowance across a run
start does not fail there, because both models restart on the same plan, so the old bound stays at or below the head's
last edge to leave. The bench's run-start cases, which change the plan, are what show that mend. The models also rest on
the master's promise holding for the plan in force when a grant was sampled. Interface (Runs) does not say whether a new
run may bring a plan whose edges lie below the grant in force, and F - 1 and the cap of L assume that it does not.

A review with no part in the design then worked cases through the two mends, by reasoning and with a copy of the bench
that checks every scan read against the FIFO's unread entries and every scan result against the FIFO's contents, in the
locked bench's runs and about 1,300 random trials with up to 45 updates behind a waiting head.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix
     - Test
   * - A scan that keeps starting again under traffic keeps its pair's pointer while the read pointer runs more than 64
       entries past it. The 7-bit span then wraps, and the scan reads entries at and beyond the write pointer, which the
       link side may be writing. Every lane did so in the locked bench's workload run. The headers read there arrived
       after the pair's grant, so L only fell, but the read itself is of a word in motion on link_clk.
     - Undefined read
     - The scan reads only written, unread entries (its stop is checked against the written span), and a restart takes
       a newer pair.
     - ``make scan-window`` checks every scan read and every scan result in 16 bench tests with traffic, two seeds
       each, and finds 0 reads outside and 0 wrong results on the RTL of commit ddb1cf1.
       ``make scan-window-release23a`` fails on commit e561603, with reads outside on every lane in the workload run.
       A stress run of 1,069 reads also found none outside (commit ddb1cf1).

The review found these safe: L from any finished scan for every later waiting head of the lane, across a run start; the
early rules 5 and 6 and the full allowance under a bound that L has raised; the skip of a repeated grant; the run start
against g_eff's clear; the kept macro flit, header parity, pointer wraps at 64 and 128 entries and a scan of 64 unread
entries. It did not check timing, synthesis, gate-level simulation, DOMAINS 16, a link or core reset in each cycle of a
scan, a link disabled while its headers are scanned, or the macro's own behaviour on a read of a word being written.
L also relies on every timestamp in one FIFO lying within 2^47 of the others, as Interface (Time) requires. The following
was reasoned, not checked by a model or a formal tool:

- L from a finished scan stays safe for any later waiting head of the lane. Every update read into the lookup stage
  before the scan started is ahead of any head that the scan's updates can form, and head_allow needs those written.
  Every update behind such a head was in the read register, at the macro output or in the FIFO below the pair's pointer,
  so its timestamp is in L, or it reached the pins after the pair's grant was sampled and lands at or above that grant.
- A settled grant at or below the allowance that the lane holds outside an edge bound is already covered by that
  allowance: every update that reached the pins after the allowance's own grant lands at or above that grant.
- The run start ends the bound in the cycle in which the table reloads, g_eff clears its lane registers in the same
  cycle, and no candidate from before the run start can set a new bound after it.

Release 2.4
-----------

Release 2.4 mends a fault of release 2.3's look-ahead. The scan started only when a settled grant's pair was ready and
began again whenever a flit moved, so with a first grant far behind the feed it ended after the release had needed L.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix
     - Test
   * - Domains 0 and 8 alone at period 16, instants 0 to 14 stored, the lane FIFOs full of instants 16 to 23 behind
       waiting heads, the first grant (instant 24) 284 cycles after the feed: instants 1 to 8 take 39 cycles where 16
       are due (224 words in 421 cycles). Two domains in two banks at period 64 with a grant 40 cycles late: 19 to 24
       cycles where 6 to 8 are due.
     - Throughput
     - A pass over the lane's unread headers runs at all times and answers a pair once it has read every header below
       the pair's pointer (Specification, Waiting head).
     - ``make throughput-late`` (delays 8 to 333 and 40 to 284); ``make throughput-late-release23``

A review with no part in the pass worked cases through its first form, by reasoning and with a lane-level bench (one
lane, its FIFO and a link writer) in three built cases and eight random runs of 20,000 cycles with order breaks and
random grants. It found three faults, all mended before the pass was laid out.

.. list-table::
   :header-rows: 1
   :widths: 34 10 32 24

   * - Failing case
     - Severity
     - Fix
     - Test
   * - A pair answered while a read ahead still returned: the compare that forms the answer then held the returning
       header, so the answer dropped either the grant less one or the pass's lowest. With a head at 1250, headers from
       1260 and grants 1100 and 1200, the lane allowed an edge bound of 1250 where 1199 was due, so an update sent after
       1200 with an order break at 1205 could be dropped as late. Six of the eight random runs met it.
     - Words lost
     - An answer waits for a cycle in which no read returns.
     - ``make lane-pass`` (case a and the random runs); its mutant ``returning`` fails
   * - A pass that restarts in its first step while the lane streams kept the lowest of everything streamed past, so a
       backlog read ahead of the head gave L = 1000 where 1260 was due.
     - Throughput
     - A restart in the first step clears the lowest. The flit that leaves the read register has gone into the stages,
       ahead of the new start.
     - ``make lane-pass`` (case b); its mutant ``stale`` fails
   * - A lane that streams a whole FIFO's length past a pair's pointer and then idles: the 7-bit distance wraps, the
       pair is never answered, and the lane's clock gate stays open until the next grant.
     - Power
     - A flag records that the lane has read past the pair's pointer.
     - ``make lane-pass`` (case c); its mutant ``wrapped`` fails

The review found these safe by reasoning and in the lane bench: nothing slips between the register steps and the FIFO
reads, including a read by the lane in either step and an odd read pointer; the pass's pointer stays even and at or
above the read pointer, and it reads only written, unread entries; the kept macro flit; an update ahead of the pass's
start is written before any bound that uses L; an older answer stays safe; the clock gate's enable settles within four
cycles of an idle pass. It did not simulate the chip-level case of the first fault, a flush or core reset during a
pass, a link reset racing the write pointer, or four-state and gate-level runs. These were reasoned, not checked by a
model or a formal tool:

- L from any answer stays safe for every later waiting head of the lane. Every header that the lane still holds and
  that reached the pins before the pair's grant was sampled was in the read register, at the macro output or in the
  FIFO when the pass read it, or has gone into the stages since the pass began, and head_allow needs those written.
- A header that the lane reads at the pass's pointer is folded in from that read, so the lane never overtakes the pass.

Mutant survivors
----------------

Sign-off's mutant run on the RTL of release 2.4 (commit fd09424) draws 30 mutants over all modules and 20 in control
logic. Its benches catch 27 and 18 of them (90% and 90%, the landing checks of commit 413e173): the locked testbench
catches 25 and 17, which is what binds at a release, and the extra bench, cut from the
project's patched testbench without its probes of RTL names (``tests/reconciler_extra_tb.sv``, ``make extra-bench``),
catches three more with one run each of head-order case F, edge_carry and latency_phase. Five survive. Each row gives
the reason that no sign-off bench sees it, and the test outside them that catches it, if any.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Mutant
     - Why no test sees it
     - Test or run
   * - link_receiver.sv line 68, toggle_seen stuck at 1
     - Every change of the held limit flips the toggle on the same core edge. With toggle_seen stuck at 1 the link side
       loads the held limit on every cycle while the toggle is 0, and never while it is 1, so it loads a new value
       either one edge earlier than the design or on the same edge. A new limit may take effect at any time within 40
       link cycles and a raised one at once, so neither is visible at the ports. Seeing it needs the limit word to arrive
       after its toggle, which zero-delay simulation cannot produce, and two changes inside one synchronizer window
       cannot come from the register port, whose writes are at least 40 ns apart.
     - ``make limit-crossing-toggle-mutant`` runs the crossing model on the patched RTL with toggle_seen stuck at 1,
       and it fails (mixed loads at the reset steps' offsets 0 to 3, senders holding 65 to 67 credits). It is not part
       of sign-off's mutant run, since that bench may not reach into the design.
   * - ingress.sv line 150, one bit of the limit compare
     - The compare also reloads the copy's counter, so with the bit stuck the counter reloads whenever
       it reaches 0 and a new copy waits for the next seventh cycle. That moves a copy by up to six cycles inside the
       1 to 8 cycles that the specification gives, which no port can see. Otherwise the compare feeds only the ingress
       region's gate wake term. The held copy and its toggle use their own compare,
       and while run is set the region stays clocked anyway. With run clear and the region idle, a write that changes
       only that bit would need a credit more than 40 link cycles later against the old limit, but that credit needs a
       flit on the link, and the flit's arrival wakes the region first. This is reasoned, not shown by a run.
     - None.
   * - lane.sv line 164, the retry term without map1_valid
     - The term differs only when a waiting head must be mapped again while the first mapping stage is full. A header
       enters the lookup stage only when no header ahead of it waits or is about to (Specification, Units), so the stage
       is empty whenever the retry is due, except at a run restart with traffic still in the stages, which the
       specification excludes.
     - None.
   * - lane.sv line 732, ``tracked_passed || pass`` stuck at 0 in the full allowance under a head's bound
     - The mutant leaves only the ordinary full allowance, which waits for every write of the snapshot. With the
       look-ahead the bound already covers every instant below the head's timestamp, so the mutant delays only the
       first instants above it, which no bench times, and every word still leaves at its edge.
     - None since release 2.3. ``make throughput-mutant``, which caught it on release 2.2's RTL, no longer fails on it
       (listed in signoff/pending).
   * - lane.sv line 769, pair_newer stuck at 1
     - The look-ahead's settle count never stops, so a new grant may wait up to three cycles before its pair is taken,
       which delays the look-ahead's result. Beats shift by a cycle in some runs, but no word leaves on another edge and
       no check of the benches fails, since the interface gives no cycle-exact figure for them.
     - None.