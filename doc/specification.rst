Specification
=============

The reconciler sits between the board links and the local emulation fabric of the interconnect chip. Each board runs up to
16 ratioed design clocks on one virtual timeline, and a net that crosses from one board to another arrives as an update
with a source timestamp. The reconciler holds each update until the edge of its destination domain that follows the
timestamp, and then releases the updates to the fabric in the order of the edge instants, so that runs are deterministic.
It is one flat block, ``reconciler``, in ASAP7 at 850 MHz (SS 0.63 V 100 C), planned for about 50,000 placed cells and 18
SRAM macros, and signed off in the modes func and shift. What is seen at the pins and registers is given in Interface.

Dataflow
--------

An update enters on one of four links as a header flit and a value flit on link_clk. The link receiver registers each flit
at the pins and writes it into its lane FIFO, a two-clock 64x64 macro with Gray pointers in both directions. On core_clk
the lane reads the FIFO, pairs the header with its value and maps the timestamp to a ring slot of the destination domain.
The write crossbar carries the word to one of eight bank write queues, and the bank write sets the word's occupancy bit.
The release steps through the calendar's edge instants. At each instant it picks the occupied words of the domains that
are due, two a cycle, and sends each read to one of the two egress ports, which stage the words and hand them to the
fabric.

Each module has its own file of the same name in the RTL directory. The release module is ``release_unit``, because
``release`` is a reserved word in SystemVerilog.

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 22 28

   * - Unit
     - Clock
     - Region
     - Macros
     - Modules
   * - Ingress (instance u_ingress)
     - link_clk, core_clk
     - ingress
     - 4 x fakeregfile_64x64
     - ingress, link_receiver (4), lane_fifo (4), lane (4), mapper_table, write_crossbar
   * - Value pair r = 0 to 3
     - core_clk
     - pair r
     - 2 x fakeram_256x64
     - value_pair, bank_queue (2)
   * - Release
     - core_clk
     - release
     - 4 x fakeram7_256x32
     - release_unit, release_pick, bank_census, occupancy_ring, g_eff, calendar
   * - Egress port p = 0, 1
     - core_clk
     - egress
     - fakeregfile_128x64
     - egress_port
   * - Register port
     - cfg_clk, core_clk
     - release (core side)
     - 
     - cfg_port, config_registers
   * - Top
     - all
     - ungated
     - 
     - reconciler (clock muxes, reset synchronizers, grant capture, regional gates and their enable flops)

Every macro, clock gate, clock mux and synchronizer sits behind its wrapper (sram_2clk_64x64, sram_1rw_256x32,
sram_1rw_256x64, sram_2p_128x64, clock_gate, clock_mux, sync_cell), so no other module names a kit cell. The shared sizes
are in the package reconciler_pkg.

Units
-----

**Link receiver and lane FIFO.** The receiver counts flit positions from link reset, writes the flits into the FIFO and
keeps the sender's credit count. It issues a credit whenever the sender's credits plus the FIFO entries in use (its write
pointer minus the synchronized read pointer) are below the limit, at most one a link cycle. That one rule gives the first
credits after a link reset, one credit per freed entry, the response to a limit change, and the return of every missing
credit after a core reset. The credit limit crosses to link_clk as a qualified value. The core side holds a copy of each
link's limit and flips a toggle when the copy takes a new value, and the link side loads the copy once the toggle, through
one sync_cell, has moved, and also in the cycle after a link reset. The value is 1 during a link reset and 64, the
reset value of CREDIT_LIMIT, while the synchronized core reset is high. A core reset never loads the copy on the link
side, because the copy is still changing around the end of the reset.

Since release 1.2 the copy changes at most once in any seven core cycles (8.2 ns), so every word that the link side loads
has been still for its whole load window. That window is 6.65 ns from a change of the copy: up to 1.176 ns for the bits
and the toggle to arrive (the crossing's maximum delay), three link cycles for the toggle's synchronizer with one cycle
lost to metastability, the load edge, and about 0.35 ns of clock latency between the two trees. The rule leaves 1.58 ns
of margin. Three things in the ingress enforce it. A counter is loaded with 6 at each change of the copy and while the
core reset, its delayed copy or the link reset as seen in core_clk is high, and the copy changes only at 0. The core
reset reaches the copy through six flops of delay, so the last copy taken before a reset stays still until the link side
has loaded it, and the reset then writes 64 and clears the toggle while the link side is still forced to 64. No copy is
taken while the core reset is high. A write is therefore copied 1 to 8 core cycles after it is performed (the counter
stops with the region's clock gate), and a write performed right after a core reset is copied once the delayed reset
and the counter have run out, about 13 core cycles after the reset ends (Design review, Credit limit fix for release
1.2, L4; reasoned, not measured). The outcomes at the pins are in
Interface (Resets, A credit limit write and a reset). Release 1.1 copied the limit one cycle after each change and reset
the copy at once, so a write performed one to four core cycles before a core reset could be loaded with some bits of
the new value and some of 64 (Design review, Limit write before a core reset).

After a link reset the receiver starts issuing credits only once it has
seen the core's flush acknowledge high and then low. That flop is high during a core reset and during the flush, and it
crosses to link_clk through a sync_cell. While the synchronized core reset is high, and after it until the next flit is a
header, the receiver discards flits. The FIFO's write pointer crosses into core_clk through two flops per bit on the
ungated core clock, and the lane's read pointer crosses back the same way.

**Lane.** The lane reads at most one flit a cycle into its read register. A header goes into a lookup stage, which
registers its domain's table entry, and then into three mapping stages, while its value waits beside it in a two-entry
value queue. The lane drops a disabled link's updates silently. It order-checks every other header, including those it
then drops, and checks the domain (bad domain covers d >= DOMAINS, a disabled domain and P = 0) before the late bound. A
failing update is dropped whole and frees both entries. A mapped update leaves through the output register to the
crossbar with its bank (d[2:0]) and bank address {d[3], slot[3:0], group[2:0]}, and it stays there until the crossbar
takes it. An update beyond the window waits in the second mapping stage, and the lane stops reading. The wait is decided
one stage earlier, in the first mapping stage, because a header enters the lookup stage only when that stage is empty
and no header ahead of it waits or is about to. A waiting head that has to be mapped again therefore always finds the
lookup and first mapping stages free. The previous timestamp is forgotten on a core or link reset and at a run start.
While the lane stalls, its FIFO read port is idle, and the lane uses it to read ahead the headers of the grant it last
settled (see Waiting head).

**Mapper table.** The table holds P_d (16 bits), E_d (48 bits) and n_d (4 bits) for every domain, shared by the four lanes.
It loads when it sees run (or the run start pulse) and is not yet loaded, and the lanes read their FIFOs only while it is
loaded. At each advance the release sends the mask of the domains whose edge it has passed, and the table adds P_d to E_d
and one to n_d for each of them. It gives the lanes a one-cycle notice with the mask of every change. The table moves at
the edge after the notice, so a lane marks a lookup made in the notice cycle as stale too. The period is read live from
the PERIOD register, which can be written only while run is clear.

**Write crossbar and value pairs.** Each bank has a four-entry write queue, and the crossbar keeps a credit count for each
queue beside the lanes, so no grant crosses the block within one cycle. Lanes that want the same bank queue in one cycle
are served round-robin. An update is registered in the crossbar and written into its queue at the end of the next cycle.
An empty queue offers an arrival to its bank in the arrival's own cycle and keeps it only if a read takes the bank.
Bank b holds domains b and b + 8. The banks are single-port, and a release read wins over a write in the same cycle, so the
write waits in its queue. A read leaves the release register in cycle k, the macro captures it at the end of k, and the
pair's read register holds the word in cycle k + 2 (READ_LATENCY). Each pair's read registers feed both egress ports.

**Edge calendar.** Instant i is at bank i mod 4, address i / 4, as {domain mask, time delta}. While running, the calendar
reads one entry a cycle ahead into a four-entry queue and turns the head into an absolute time for the queue of the next
two instants (next and after), so the release never waits on a macro read at an advance. The masks are ANDed with the
present domains (d < DOMAINS). A length of 0 counts as 1 and one above 1024 as 1024. A register access is answered two
cycles after its request. While running, the banks are not touched by the register port, and a read returns 0.

**Release.** The occupancy ring has one bit for each (domain, slot, group), 2,048 bits at the largest DOMAINS. For the
instant being released, a current-occupancy vector holds the bits of the current slots of the due domains (16 per bank)
with a count of due words for each bank, and the next instant's vector is held beside it. Each cycle the pick takes the
two banks with the most words left (ties to the lower bank) and in each the lowest occupied word, sends one read to each
port and clears both bits in the current vector. Within a bank the lowest word is the lowest {d[3], group}, so domain b
comes before domain b + 8. The rules as built:

- bank_write_valid[b] is high in the cycle whose closing edge writes the macro, and the release registers it once, so
  the bit is set one cycle after the bank write. A registered write whose (domain, slot) matches the current or the next
  vector sets its bit there in the same cycle as in the ring.
- A pick clears its ring bit one cycle late, from the registered read, and its current-vector bit at once.
- A registered write to a set bit counts one duplicate. A write that matches a pick of the same cycle or the read
  register of the cycle before sets no bit and counts one duplicate, because that pick's read returns the new word. A
  write two or more cycles after the pick is a repeat.
- Any bank write into the current instant holds the advance for that cycle, except one matched to the previous pick.
- The advance needs both queue entries (next and after) present, the registered ready bit (time of the next instant
  <= G_eff and time of the current instant within every edge bound, from the cycle before) and, for a real instant, a
  credit on both ports.
- At run start the queue starts with two virtual instants with no domains, so instant 0 is entered by an ordinary advance
  once T(0) <= G_eff. Virtual instants produce no beats and no advance event.
- The fuller bank's word goes to port 0 and the other to port 1. They swap if the repeat rule or the credits require it,
  and if only one word can go, the fuller bank's goes. Empty beats carry domain 0 and group 0.
- The repeat table is cleared in the cycle after each advance, and its lookup is masked in that cycle.
- The port credit counters start at EGRESS_CAPACITY (128) on reset only, not at run start.
- DOMAIN_ENABLE is not used by the release, so stored words of a disabled domain still leave at their edges.
- Clearing run stops picks, advances and calendar fetches, and the current instant is not closed on the ports. Run start
  clears the ring, the vectors and the queue, and drops calendar reads in flight.

STATUS.running is the registered run bit. STATUS.grant seen is set while G_eff is valid and cleared at run start.

**Egress port.** Each port delays a beat's 9-bit tag (domain, group, last, empty) by READ_LATENCY cycles so that it meets
its word from the pairs. Every beat then passes through a two-entry flop queue in front of the output register, straight
in when the staging buffer (128x64) is empty and through staging otherwise, with the tags in a flop FIFO of the same
depth. fabP_ready drives only the output register's load enable (load when fabP_valid is low or fabP_ready is high), and
a registered copy of that load retires the queue head one cycle later. egress_credit pulses one cycle after each transfer.
With an empty port, a beat that leaves the release register in cycle k gives fabP_valid in cycle k + 3. An empty beat has
fab_data 0. The tag outputs are reset to 0, and fab_data is not reset.

**Register port.** cfg_port registers the pins on cfg_clk, holds the access in cfg-side registers and raises one request
level, which crosses into core_clk through a sync_cell. Its core-side flops run on the ungated clock, so that the release
gate can open a cycle before config_registers sees the access. config_registers performs it, 4 core cycles from the
synchronized request to the acknowledge level for a register and 7 for a calendar entry. The acknowledge level crosses
back through a sync_cell. A new request is taken only once the acknowledge has fallen, and a request that is high when a
register port reset begins must fall before it is taken again. A core reset holds back the rise of cfg_ack but never drops an
acknowledge already high, and a request in flight at a core reset is performed after it, possibly a second time. A write
answers with cfg_rdata = 0. An event in the cycle of a clearing write is counted after the clear. The configuration
values reach link_clk only as the credit limits above.

Slot mapping
------------

The lane computes delta = t - E_d and decides late, current edge, mapped or waiting as in Interface (Links, Mapping). The
quotient q = floor(delta / P_d) only matters up to 14, so it has four bits, and the lane finds it without a full-width
divider. The lookup stage registers E_d, P_d, n_d and the domain's enable bit. Stage 1 forms delta and keeps its sign, a
range bit and delta[19:0], and it makes the wait test (delta >= 15 x P_d). Stage 2 decides late and current and finds
quotient bits 3 and 2 by comparing the remainder with 4, 8 and 12 periods in parallel. The output stage finds bits 1 and
0 against 1, 2 and 3 periods and adds n_d + q + 1 modulo 16. Since 16 x P_d < 2^20, only delta[19:0] enters the compares.

For example, take P_d = 10, E_d = 1000 and n_d = 5, and an update with t = 1047. The lookup stage reads those three
values, and stage 1 forms delta = 47. Since 47 < 150, the update is in the window and does not wait. Stage 2 compares 47
with 40, 80 and 120, so bits 3 and 2 give 4 and the remainder is 7. The output stage compares 7 with 10, 20 and 30, so
bits 1 and 0 give 0 and q = 4. The update goes to slot 5 + 4 + 1 = 10, which is the edge at 1050.

The wait test is built from its own operands, as t + P_d - E_d - 16 x P_d, so that synthesis places it beside the 48-bit
subtraction and not behind it. A header waits only if both that difference and delta itself are at least 0. The second
condition matters when delta lies less than 15 x P_d above -2^47, where delta - 15 x P_d wraps to a positive number.
With P_d = 10, E_d = 0x7FFF_FFFF_FFFF and t = 0, delta is -(2^47 - 1) and delta - 15 x P_d reads as 2^47 - 149, yet the
update is late and must be dropped. The errors run of the testbench sends such a header on each link.

The lane uses the E_d and n_d that it read in the lookup stage. An advance of d while the update is in the mapping stages
does not change its slot when q >= 0, because the slot index names an absolute edge in the ring. The grant rule below
makes sure that the release never passes that edge before the word is written. A waiting head is the exception. It goes
back through the lookup stage as soon as its domain's table entry differs from the one it read, or after a run start.

Release and grant
-----------------

The release moves from instant I to I + 1 when every due slot of I is empty, time(I + 1) <= G_eff, and each port has a
credit for its closing beat. The advance costs no cycle, and the picks of I + 1 start in the next cycle.

G_eff is the least of the four lanes' allowances. It is valid only once all four lanes have given one since the run
start, and each lane's last allowance is held in a lane register of g_eff. The release never forms the least value. It
compares the times of the next instant and of the one after it with each lane register and ANDs the four results into
its ready bit. That is the same single compare that a least-of-four tree would need at its end, without the tree's two
registers in front of it. The times compare by the sign of the 48-bit difference. A lane register can also hold an edge
bound (Waiting head below). For such a lane g_eff also compares the current instant's time, and for the ready bit of
the next cycle the next instant's, with the bound, and a virtual instant is never held by it.

A lane takes a grant G from the grant capture register, waits a settling time, and takes a snapshot of its synchronized
write pointer. The grant passes once the flits retired by the lane are within one of the snapshot (the snapshot may end
on a header whose value has not arrived), or on a link flush. The lane then allows G once its count of updates in flight
to each bank has reached zero, and a settled grant with nothing in flight is allowed at once. A lane keeps one settling
grant, one newest pending grant and one tracked grant, and its allowance never decreases but in the cases behind a
waiting head given below. A master may repeat a grant, and a settled grant at or below an allowance that the lane holds
outside an edge bound takes no snapshot, since the lane has already allowed it.

**Early allowance.** When the grant comes shortly before an update, the snapshot holds that update. Holding G until the
word is written would let the release enter the update's instant only after the bank write, and every empty instant that
the same grant opens below it would then cost a further cycle. So while the tracked grant has not passed and the last
update of the snapshot is the only one left of it (every earlier update written, no later stage busy), the lane allows
in two steps:

1. While the update is in the lookup or the first mapping stage, the lane allows min(G, t). The update lands on an edge
   later than t, so the release can already cross the instants up to t, which are those below the update's instant
   when the grant opened empty ones. This step is taken only when it raises the allowance.
2. While the update is in the second mapping stage, with the output register empty and the table ready, the lane finds
   the edge L on which it lands and registers it. In the next cycle it compares L with G. If L >= G, or the update is to
   be dropped, the lane allows G. If L < G, it allows L, so that the release can enter the instant of L and wait there
   for the word. It cannot leave that instant before the lane allows more, and the lane allows G once the word's bank
   write is counted.

Each early allowance is written into g_eff's lane register and into the lane's own allowance register at the same edge,
so g_eff sees it as soon as it would see an allowance register loaded in the decision cycle. An allowance lets the
release stand in any instant at or below it and leave only instants whose successor is at or below it, so it is safe
for every unwritten update that lands at or above it. Updates that reach the pins after the grant's sample land at or
above G by the promise, and the instants have distinct times (Interface, Time).

For example, take the update of the mapping example (t = 1047, P_d = 10, edge 1050) and a grant G = 1050 sampled at the
edge at which its value flit reaches the pins, with the release in instant 1010 and the instants 1020 to 1040 empty. The
snapshot six edges later holds the update. While it is in the first stage, the lane allows 1047, and the release crosses
1020, 1030 and 1040. In the second stage the lane finds L = 1050 >= G and allows 1050, and the release enters the
instant while the word is still on its way to the bank. With G = 1060 sampled at the same edge, the lane allows 1047,
then 1050, and 1060 once the bank write is counted.

The settling time covers the path from the link pins to the synchronized pointer. A flit at the pins by the core_clk edge
that samples grant_valid is registered at the next link_clk edge and written into the FIFO one link cycle later, within
2 x 1.28 = 2.56 ns or 2.2 core cycles. The first synchronizer stage then has the new pointer by the third core edge and
the second stage by the fourth. The lane takes its snapshot at the sixth core edge after the edge that samples
grant_valid, from the pointer that the synchronizer held after the fifth, so one cycle is margin. The grant capture
register has two ungated stages, and the grant reaches the lane's count after three edges (pin, capture and the ingress
register).

**Waiting head.** While its head waits on the window, a lane allows the newest grant G_n with an edge bound, once every
update ahead of the head has been written. The tracked grant stays tracked, because its snapshot holds the head. g_eff
lets the release leave an instant only if its time is at or below the bound, as well as the next instant within G_n.
The bound is the largest of three values:

- B, the last edge of the head's domain that the release must leave before the head can map. That edge lies 16
  periods below the head's own edge. B starts at the edge E_d that the head's first lookup read and grows by P_d in
  every cycle in which t_head - B - 16 x P_d >= 0, so it reaches that edge at one period a cycle, independent of the
  table. A release passes at most one edge of d a cycle, so B stays ahead of it. The lane steps B from its own copy of
  t_head - 16 x P_d and P_d, because a head that is looked up again after every advance of its domain is in the second
  stage only one cycle in three. A lookup repeated because the table moved keeps B, and a lookup after a run start
  starts it again.
- F - 1, where F is the last grant that the lane allowed in full. Every update that lands below F reached the pins
  before F was sampled, and the lane has written it.
- L, the lowest of the head's own timestamp, the timestamps of the updates behind the head up to the write pointer of a
  settled grant G_s, and G_s - 1, once the lane has read those headers. Each update lands on an edge later than its
  own timestamp, and every update that reached the pins after G_s was sampled lands at or above G_s.

The lane learns L by reading ahead, with a pass over its unread headers that runs at all times, grant or not. The pass
reads the header in the read register, then the one at the macro output together with the read pointer, and then
every header in the FIFO from that pointer on, one a cycle through the idle read port, following the write pointer as
flits arrive. Headers lie at even FIFO entries, because every update is two flits. A header that the lane itself reads
at the pass's pointer is taken from that read, so the pass never falls behind the lane. A flit that moves from the macro
output into the read register during the first step would be missed, so the pass then starts again. A read ahead
overwrites the macro output, so the flit waiting there is first kept in a register of its own. The pass keeps the
lowest timestamp that it has read.

Each grant, settled as for a snapshot, gives a pair of G_s - 1 and the write pointer at that time. Once the pass has
read every header below the pair's pointer, or the lane has read past that pointer, the lane takes L as the lower of
the pass's lowest and G_s - 1, in a cycle in which no read ahead returns. The pass then starts afresh. It also starts
afresh when it comes within a header of the write pointer after the lane has read on since it began, so that its lowest
stays recent. A header that the pass read and the lane has written since only lowers L, which is safe. An update
that was already in the lookup or mapping stages when the pass began is the head or has been written by the time the
bound is taken. L is kept until the next pair is answered, and a pair whose grant equals that of the last answer is
dropped, so that a master that repeats a grant does not restart the pass. Because the pass has usually read the
whole FIFO before a grant comes, a first grant at any delay is answered within a few cycles.

A run start under an edge bound ends it. The head's bound belongs to the old plan, and the head is looked up again, so
the allowance falls to F - 1, or to nothing if the lane has never allowed a grant in full, and no edge allowance is taken
in that cycle. If the head still waits in the new plan, its lookup starts B again and the lane takes a new edge allowance.
If it maps, the tracked grant is allowed once the updates of its snapshot are written.

The bound holds until the lane allows the tracked grant in full. In that cycle the allowance falls from G_n to the
tracked grant and the bound is cleared, and g_eff takes both at the same edge. Under the bound the lane allows the
tracked grant in full as soon as its snapshot has passed and every update still on its way to a bank lands at or above
that grant, since the allowance itself then keeps the release from leaving those edges. The lane learns each update's
landing edge in the cycle after it leaves the second mapping stage, and every update already on its way when a snapshot
is taken counts as landing below the new grant. Without this, a bank busy with the release's reads of the instant that
the release stands in would hold the heads' writes, and the release with them, until those reads were done. The early
steps above can also lower the allowance while the bound holds, which is safe for the same reason as outside it.

The updates behind the head are not read yet, and the bound does not assume that they follow the head in time. They
usually do, but a run start restarts the order check under a head read before it, and an update that breaks the order
is still mapped by its own timestamp. Such an update is read only after the head maps, when the release stands at most
one instant above the bound. An update that lands on an edge at or below B cannot be read before that edge is left, so
it is dropped as late and counted. Every other update of the tracked snapshot lands on its own edge, because the release
cannot leave the instant above the bound before the lane has written that snapshot. An update read after the snapshot
reached the pins after the tracked grant was sampled, so by the master's promise it lands at or above that grant, which
is where the full allowance stops the release.

A worked example shows the rule. All periods are 10, the release is at instant 990 with F = 990, and link 0's FIFO is
full: its head is an update for domain 0 with t = 1150 (q = 15, waiting), and 31 updates for edge 1160 follow it.
G = 1200 arrives. If the waiting head counted as settled, the release would run through the empty instants to 1170 while
the queue was still being mapped, and the 1160 updates would be dropped as late. With the rule, B starts at 990 and
steps once to 1000, since 1150 - 990 - 160 = 0, and lane 0 allows 1200 with an edge bound of 1000. The release leaves
990 and 1000 and stops in 1010, which brings the head into the window (delta = 140, q = 14, edge 1160). The 31 updates
behind it map to 1160 as well, the lane passes its snapshot, and only then allows 1200 in full. If the updates behind
the head had been read after a run start that came while the head waited, and lay between 1010 and 1150, they would
land on their edges, since the release stands in 1010 until the snapshot passes.

The rule costs no throughput. A head that waits for a slot of a backlog, as in the drain of Throughput below, maps as
soon as the release leaves the instant that holds that slot. When its grant came early, the tracked snapshot holds only
the few updates that reached the pins within the settling time, and the bound ends a few cycles after the head maps.
When the grant came late, at any delay, the snapshot can hold many updates behind the head, whose writes wait for a
bank that the release reads in every cycle. L then lets the release drain every instant below the head's timestamp
while those updates are still being written. A head far beyond the grant, for which the release must cross many empty instants, has B running
ahead of the release from the cycle in which it first waits, so the release still enters one instant a cycle.

In the worked example above, if G = 1200 is sampled while link 0's FIFO also holds an update with t = 1105 behind two
updates with t = 1152 and 1154, the scan gives L = 1105. The release may leave instants up to 1100 and stands in 1110
until that update has been read and written, so it leaves on its own edge. Without it, L = 1150 would let the release
leave 1110 first.

The protocol models (described in Protocol models) fixed these rules, which the RTL follows:

1. A waiting head gives its lane's allowance the newest grant with an edge bound only while the lane's count of issued
   but unwritten updates is zero, so every update ahead of the head has reached its bank. The bound is the largest of
   the head domain's last edge that the release must leave, the last full allowance less one and L, the lowest
   timestamp among the head and the updates behind it up to a settled grant's pointer, that grant less one included,
   once the lane has read them all. The release leaves an
   instant only at or below every lane's edge bound, and the bound holds until the lane allows its tracked grant in
   full, which lowers the allowance to that grant in the same cycle. Under the bound that happens once the snapshot
   has passed and every update still on its way to a bank lands at or above the tracked grant.
2. A registered bank write that matches (bank, slot, group) a pick of the same cycle or the read register of the previous
   cycle sets no ring, current or next bit and counts one duplicate, because the read returns the newer value.
3. The allowance must not count a bank write before the occupancy bit is visible to the zero test. As built, a lane
   counts the write in its own cycle, and the allowance register, g_eff's lane register and the ready bit follow, while
   the bit is visible two cycles after the write. The model lets the allowance see the write in the cycle in which the
   bit becomes visible, which is one cycle earlier than the RTL.
4. A waiting head maps again as soon as its domain's table entry differs from the n_d that its lookup stage read.
5. A lane may allow the landing edge early, while its tracked grant G has not passed, when the update in the second
   mapping stage is the last of the snapshot, does not wait and needs no retry, the output register is empty, and the
   lane's count of updates in flight settles in that cycle. The update's edge L is the one that its slot names. If L >=
   G, or the update is dropped, G is allowed. If L < G, the allowance rises to L without a new snapshot, and G follows by
   the pass and bank-write rule. The model ends the tracked grant at an early allowance of G, while the RTL keeps it to
   the bank write, so a newer grant takes its snapshot later there, which only delays it. An update that lands on G may
   therefore reach its bank after G is allowed, and the release waits in G until it does. The RTL has no guard
   against an L below the lane's allowance, which only an update behind a waiting head can have, because the allowance
   there is the newest grant. The allowance then falls back to L, and the head's edge bound still holds the release.
   A snapshot that ends on a header whose value came later may be taken as ending one update earlier, as for the
   pass.
6. A lane may allow min(G, t) early under the same conditions one or two stages earlier, while the update is in the
   lookup or the first mapping stage and the second stage and the output register are empty. Outside an edge bound the
   allowance rises only.
7. A run start ends an edge bound, and the allowance falls to the last full allowance less one, or to none. The lane
   takes no edge allowance in that cycle, and a new one only after the head's lookup in the new plan.

The models pass with these rules and fail when the landing-edge rule loses any one of its conditions, or the timestamp
rule its wait for writes in flight (Protocol models, Early allowance).

Egress framing
--------------

The release decides the framing when it picks, so every beat that it sends already carries last and empty. A pick that
empties the instant sets last on its word only if the advance happens in the same cycle, that is when time(I + 1) <= G_eff.
At the advance, every port that did not send a last word in that cycle gets one beat with empty and last for instant I,
so each port ends each instant with exactly one last beat and no word of I follows it.

The release also records, for each (domain, group) of the current instant, the port that released it. A repeat in the same
instant may go only to that port, so the two words stay in order on one port. If both picks of a cycle need the same port,
only the pick of the fuller bank goes in that cycle.

Pipeline and latency
--------------------

The limit is 18 core cycles from the last flit at the link pins to the word at a fabric port, with the edge granted and no
other traffic (Interface, Performance at the ports). The table follows one update through the pipeline at commit c2632cd.
A is the first core_clk edge at which the value flit is at the pins, and each step gives the edge at which its register
loads. The bank write and the pick are a cycle each and are listed at the edge that starts them.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core edge
   * - Link pin register and FIFO write
     - A + 1
   * - Write pointer synchronizer, second stage
     - A + 3
   * - FIFO read issued
     - A + 3
   * - Lane read register, header and value
     - A + 4 and A + 5
   * - Lookup stage
     - A + 5
   * - Mapping stage 1, stage 2 and value queue
     - A + 6, A + 7 and A + 6
   * - Lane output register
     - A + 8
   * - Crossbar register, bank write through the empty queue's bypass
     - A + 9
   * - Release write register
     - A + 10
   * - Occupancy set and pick
     - A + 11
   * - Release read register
     - A + 12
   * - Macro read
     - A + 13
   * - Pair read register
     - A + 14
   * - Egress output register
     - A + 15
   * - Transfer at the fabric port
     - A + 16

The bench's latency run printed 16 core cycles on the RTL of commit c2632cd, one more than before the lookup stage and 2
cycles (2.4 ns) inside the limit. The table assumes a value flit that reaches the pins half a link cycle before the
link_clk edge that registers it. A flit that arrives just after a link_clk edge waits almost a whole link cycle for the
next one, which costs one more core cycle, so the worst phase takes 17. The margin covers a cycle lost to a read that
wins over the bank write or to a crossbar conflict. The figures assume that the release is already in the update's
instant.

When the grant that lets the release enter the instant is sampled shortly before the flit, the snapshot holds the update,
and the early allowance (Release and grant) decides when the release enters. Its timestamp step reaches g_eff at A + 8,
so the release crosses any empty instants from A + 10 on. Its landing-edge step reaches g_eff at A + 9 (A + 10 at the
worst phase), the ready bit follows a cycle later, and the release enters the instant at the edge at which the pick of
a settled grant would start. Each empty instant below the update's that the same grant opens costs a cycle only once
the timestamp step's crossing runs past that edge, which with three of them happens at offset 0.

The table gives the latency against the grant's offset, the number of core edges between the edge that samples the
grant and the first edge that sees the value flit at the pins. It comes from the patched bench's latency_phase test
(``make latency-phase``: 16 seeds of 128 trials per row, one update at a time, fabP_ready high). Each trial launches the
value flit at one of eight phases of link_clk, from 10 ps after a rising edge on, and at one of 16 distances before the
core edge A. Every domain has a period of 100, and the release stands in the instant just before the update's, or one to
three instants further back in the rows that cross empty instants. The grant is exactly the update's instant, or at
offset 0 also the next instant, which by the promise cannot come earlier. The limit is applied in every row, and the
slowest trial of every row is a flit launched 10 ps after a link_clk edge. Release 1.2's figures come from the same test
(``make latency-phase-release12``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Grant offset (core cycles)
     - Trials
     - Latency
     - Release 1.2
     - Limit
   * - 0 to 8, and settled (40)
     - 2,048 each
     - 15 to 17
     - 15 to 22
     - 18, met
   * - 0, grant of the next instant
     - 2,048
     - 15 to 17
     - 20 to 22
     - 18, met
   * - 0 to 2, one empty instant crossed
     - 2,048 each
     - 15 to 17
     - 16 to 23
     - 18, met
   * - 0 to 2, two empty instants crossed
     - 2,048 each
     - 15 to 17
     - 17 to 24
     - 18, met
   * - 0 to 2, three empty instants crossed
     - 2,048 each
     - 16 to 18
     - 18 to 25
     - 18, met

Offset 0 with three empty instants is the slowest row, at 18 in every trial: the crossing that the timestamp step starts
at A + 10 reaches the update's instant at A + 13. The release moves through at most one instant a cycle, and before the
landing edge is known it crosses only the instants at or below the timestamp. The limit therefore holds with at most
three empty instants opened by the same grant below the update's, at most one of them above the update's timestamp.
The patched bench's latency_cross test (``make latency-crossing``, 2,048 trials a row) gives the rows beyond that, which
stay open: 19 cycles with four empty instants and 20 with five, and with domain 0 at a period of 448 and the others at
112, 19 cycles with two of three empty instants above the timestamp and 20 with all three.

Throughput
----------

The target is two updates per core cycle, one per fabric port. The pick sends two reads a cycle, one per port. Because
the banks are single-port, the pick reads two different banks. Taking the two banks with the most words left drains an
instant of W words, of which the fullest bank holds c_max, in max(ceil(W / 2), c_max) cycles. So the drain runs at two
words a cycle whenever no bank holds more than half of the instant's words. For example, with 13 domains and every slot
full, banks 0 to 4 hold 16 words and banks 5 to 7 hold 8, so the 104 words drain in 52 cycles. An instant in which only
domain 3 is due holds 8 words, all in bank 3, and drains at one word a cycle. The closing beats go out in the advance
cycle, so they cost no cycle.

The rate also falls below two while a port waits for fabric ready beyond its 128 beats of staging, or while the two picks
need the same port for repeats. The links themselves deliver at most 4 x 781.25 / 2 / 850 = 1.84 updates per core cycle,
so the figure is measured over the drain of a backlog of full slots spread evenly over all domains, with the links feeding
later slots at full rate and the master granting each instant as soon as its updates are at the pins. ``make
throughput`` runs that drain with instants 0 to 15 stored and instants 16 to 31 fed, the same drain in one bank, and
1,000 empty instants crossed while heads wait beyond the window, at DOMAINS 12 and 16. ``make throughput-late`` runs
the full drain and the one-bank drain with the first grant sampled only after instants 15 and 16 are at the pins, and the
one-bank drain again with the previous run's last grant repeated every 1 to 8 cycles until then. It also runs two drains
whose first grant comes long after the links went on, with the lane FIFOs full behind waiting heads and no grant since
the core reset. In the first, domains 0 and 8 at period 16 are granted to instant 24 between 8 and 333 cycles after the
feed starts, and each of instants 1 to 14 must drain in 16 cycles. In the second, domains 3 and 8 at period 64, each
group sent with a chance of 85%, are granted to instant 20 after 40 to 284 cycles, and each instant must drain in
max(ceil(W / 2), c_max) cycles of its own words. Both commands pass at both sizes in 8 seeds on the RTL of commit
fd09424: 2.000 updates per cycle in the full drain (each of instants 1 to 15 in 48 cycles, 64 at DOMAINS 16), one word
a cycle in every bank at every grant delay, every instant of the two-bank drain in its due cycles, and the 1,000 empty
instants in 1,014 cycles against 1,013 without a waiting head. The sign-off bench's workload run also measures 2.000.

The lanes take more than the links can send. A value leaves the lane's value queue in the cycle in which its header
leaves the second mapping stage, and the next value arrives in that same cycle, so it goes into the queue's second
entry. A lane thus reads one flit a cycle, or one update every two cycles, and the four lanes take two updates per
cycle against the 1.84 that the links deliver. Note that a single value register would free one cycle too late and
hold a lane to two updates every five cycles (1.6 for the four lanes), and a lane that falls behind fills its FIFO
until the credits hold the sender back. The workload figure cannot show a slow lane, because it is measured over the
drain of words already stored. The workload run therefore also checks that no link waits for a credit while it sends
instants 0 to 31.

Regional gating
---------------

Each core_clk region has one regional gate (clock_gate, an ICG cell): ingress, release, pair 0 to 3, and egress, seven in
all. The gate's enable comes straight from one enable flop beside the gate, on the ungated clock, and that flop samples
the region's work term ORed with the synchronized core reset. The enable flop samples in cycle j - 1 and the gate passes
edge j + 1. The flop takes the term at edge j, the gate's latch is open while the clock is low in cycle j, and so the
first gated edge is j + 1. The work term must therefore be high in cycle j - 1 whenever any flop behind the gate can
change at edge j + 1.

Every gated module builds that term from the next values (D inputs) of its own valid and state flops, from the
``*_valid_next`` outputs of the registers that feed it, and from any pending request. For example, when the crossbar will
load xbar_write_valid[b] at edge j, its xbar_write_valid_next[b] is high in cycle j - 1, so the pair gate opens edge j + 1,
at which the pair takes the entry. The pair gates also take read_valid_next, and the egress gate beat_valid_next and any
pair_read_valid. Pulses that cross regions without a next-cycle copy (advance, queue credits, bank writes, lane events,
run start) are covered by widening the terms instead: the ingress and release enables also take the other regions' work
terms, and the ingress enable takes the first stage of the grant capture register. The release terms are supersets built
from registers (run, run start, calendar activity, credits outstanding, a pending register access), and the ingress term
includes run. A term that is high more often than needed costs only power, but a missing term loses data. In shift mode
test_mode holds every gate open.

The ungated core_clk flops are the enable flops, the synchronizers and reset chain, the grant capture register and the
core side of cfg_port. That puts 98.9% of the core_clk flops behind the gates (15,253 of 15,423 on the routed database
of flow run 8, measured by the gated-share check), against the specification's 85%.

Clocks and the trunk
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 32 20 20

   * - Clock
     - Period
     - Enters
     - Insertion
     - Skew
   * - core_clk
     - 1.176 ns
     - south-west corner pin, beside the PLL
     - at most 350 ps
     - at most 80 ps
   * - link_clk
     - 1.28 ns
     - north edge, centre
     - at most 350 ps
     - at most 80 ps
   * - cfg_clk
     - 10 ns
     - south edge, west half
     -
     -
   * - scan_clk
     - 10 ns
     - south-west corner
     -
     -

The three functional clocks are asynchronous to each other. Every root has a clock_mux that selects scan_clk when
test_mode is 1, and neither mode has a generated clock. The crossings are the FIFO pointers in both directions, the reset
status of each domain, the register port's request and acknowledge, the credit limits, and the held access words that the
handshake qualifies.

The plan gave core_clk 330 ps at SS: 170 ps of trunk to the farthest gate, 45 ps through the gate and 115 ps of local tree.
Release 1.0 reached 389.2 ps (flow run 12). Its gates sat at the middle of their sinks and its local trees grouped their
upper levels by columns of buffer points, so the paths to far sinks doubled back below the gate (215 ps below the
release gate, whose sinks span x 3 to 178 um and y 3 to 213 um), and every other region was delayed to match. The run
record "Clock tree for release 1.1" traces those paths and the trials that led to the tree below.

Tree
~~~~

The tree is built by the flow's own script down to the clock pins, with every clock cell in SLVT:

* core_clk passes its mux (AO22x2) and a BUFx12f root buffer at the corner pin. The seven regional gates (ICGx8DC) and
  the ungated tap (BUFx24) stand in a row beside the root buffer, so that the clock reaches every gate within about 40 ps
  of the mux.
* Each gate drives one line to every spine of its region: BUFx24 buffers at most 175 um apart, the first beside the
  gate. A line from the root to a gate in its region and another from the gate to the spines would each start with a
  buffer, which costs a stage on every path.
* Once the lines stand, a gate whose region's latest sink is at least 10 ps ahead of the block's latest becomes an ICGx5
  (2.2 fF of clock pin against ICGx8DC's 5.9 fF), and a line whose latest sink is at least 20 ps ahead starts with a
  BUFx12 (1.2 fF of input against BUFx24's 2.3 fF). The root and the latest region's gate then drive less, and the
  latest lines start earlier. A gate or line that the change brings within 4 ps of the new latest takes its first cell
  back. On release 2.4's placement this moved the latest sink at the tree stage from 333.9 to 314.6 ps, with the
  release and pair gates as ICGx5, and 59 lines with a BUFx12 first cell.
* The flops of a region are cut into leaf clusters of at most 20 within 30 um (width plus height), each driven by a
  BUFx12f at its middle, and each macro clock pin gets a BUFx12f at the pin. Leaves are then split recursively across the
  longer side of their spread into groups of at most eight, at most 60 um across, each with a BUFx24 branch at its
  middle. The branches are grouped again, at most 100 um across, into the spines, of which a region has up to 16. The
  groups are compact and nested, so no path doubles back by more than a group's radius. The pair regions and the
  ungated flops need one level fewer.
* Tree cells that would land on a macro or its halo move to the macro's west or south side, which faces the root.
* The enable flops stay where placement put them, beside the logic of their terms. Only the gates move, and the enable
  has most of a cycle to reach its gate.
* Delay buffers (BUFx2) go ahead of the spines of early lines until each line's earliest sink is within 40 ps of the
  block's latest sink. A buffer is added only where the line's latest sink stays 20 ps under the latest, so no line is
  pushed past it.
* The nets between two tree cells are routed on M6 and M7, whose resistance is about 40% under that of M5. The leaf nets
  to the flops route with the signals on M2 to M7. The tree stage estimates clock wires on M7.
* The link and cfg trees are built below their muxes with a spine beside the mux, branches and leaves, as in release 1.0.
* In shift, scan_clk reaches the three muxes through legs of its own from a buffer beside its pin. The link and cfg legs
  get delay buffers (BUFx4, SLVT like the tree, so that they scale with it between corners) until leg plus tree latency
  is within 12 ps of the core leg's, so that every scan flop clocks at about the same time.
* Once the trees stand, the scan chains are stitched again in leaf order, so that consecutive flops share a leaf buffer.

A rule of 0.16 um width on the lines was routed on one line without a fault, but the kit's extraction rules hold one
width per layer, so no sign-off figure can show it, and the tree does without it.

Budget
~~~~~~

The stages cost, at SS with the 5% late derate, on the routed and extracted database of flow run 15:

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Stage
     - Cost (ps)
     - Note
   * - test mux, from the pin
     - 27
     - AO22x2
   * - root buffer and the row of gates
     - 37 to 42
     - BUFx12f into eight heads over 16.5 um
   * - regional gate
     - 21 to 33
     - ICGx8DC, 4 to 14 lines (run 15, before the early gates took ICGx5)
   * - line stage
     - 28 plus 0.0015 L² for L um
     - 16 ps of wire at 101 um, 33 at 148, 45 at 172
   * - spine
     - 34
     - BUFx24 into up to eight branches, 60 to 80 um
   * - branch
     - 37
     - BUFx24 into up to eight leaves, 40 to 50 um
   * - leaf
     - 29
     - BUFx12f into up to 20 flops, or one macro pin
   * - delay buffer
     - 17 to 28
     - BUFx2, ahead of an early spine

Only the lines grow with distance. For the farthest sink of each region, the line runs from the gate row, about 10 um
from the pin, to within about 60 um of the sink, in two stages where it is longer than 175 um. That gives:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Region
     - Farthest sink from the pin (um)
     - Budget (ps)
     - Run 15, that sink (ps)
     - Run 15, latest sink (ps)
   * - ingress
     - 396
     - 335
     - 323.4
     - 327.5
   * - egress
     - 367
     - 321
     - 294.8
     - 310.8
   * - release
     - 341
     - 310
     - 310.5
     - 316.9
   * - ungated
     - 355
     - 282
     - 314.9
     - 317.4
   * - pair 1
     - 314
     - 265
     - 300.3
     - 306.3
   * - pair 3
     - 263
     - 249
     - 305.5
     - 316.2
   * - pair 0
     - 254
     - 246
     - 304.8
     - 315.5
   * - pair 2
     - 209
     - 222
     - 287.3
     - 291.7

At about 0.4 ps per micrometre of line, the distance alone puts the farthest ingress sink 5 ps over the 330 ps plan.
The lane FIFOs and the link side of the ingress stand at the north edge because the link pins do, so the region was not
moved. The routed tree clocks that sink at 323.4 ps. The latest sinks of the pair regions and the ungated flops come
later than their budgets because they are padded to within the skew goal of the latest line, and the latest sink of the
block is a padded ingress sink at 327.5 ps. Skew is planned at 60 ps at most.

After routing, in flow run 17 and again in run 18 (release 1.1), core_clk reached its sinks at 271.0 to 327.5 ps at SS
(56.5 ps of skew), by 261.5 ps at TT (51.0 ps) and by 229.4 ps at FF (52.0 ps), and link_clk by 138.0 ps at SS (23.5
ps). The gates see their clock at 64 to 70 ps at SS. The tree holds 1,454 clock cells.

The enable flops clock on the ungated tree, within the skew goal of the regions, and the gates at about 65 ps, so an
enable path launches at the leaf latency and is captured at its gate up to about 250 ps earlier. The enable-timing check
reports each gate's setup slack.

link_clk feeds only the link receivers and the FIFOs' write side along the north edge, and its tree is built from the
north centre pin within the same 350 ps and 80 ps.

Resets
------

core_rst_n, link_rst_n and cfg_rst_n are asynchronous at the pins. Each is inverted and synchronized by a sync_cell in its
own root clock and applied synchronously, since the kit's scan flops have no asynchronous reset. Three more sync_cells
carry the core reset into link_clk and into cfg_clk and the link reset into core_clk.

A core reset opens every regional gate through the enable flops' OR term, so every gated flop sees it. The link side sees
it through its synchronizer, drops its pointers and discards flits up to the next header after the reset. When the reset
ends it returns every credit that the sender lacks, which covers the entries dropped with the pointers and those freed but
not yet credited. A link reset clears the link side and flushes the lanes, and the lanes hold their flush acknowledge
high until the flush is over, so credits start again only after the core has confirmed it. The minimum lengths follow
from these crossings and are derived once in Interface (Resets).

Since release 1.2 the core reset reaches the held copies of the credit limits through six flops of delay, and their
counter holds back any new copy while either reset is seen and for seven cycles after (Units, Link receiver and lane
FIFO). The release 1.2 fix needs no longer reset: the delayed reset's change lands inside the minimum core reset, while
the link side still forces 64, and the reload after a link reset finds a copy that has been still since the link reset
was seen. What a CREDIT_LIMIT write that meets each reset leaves on the link side is in Interface (Resets, A credit
limit write and a reset).

Scan
----

The design has full scan with eight chains: scan_in[5:0] to scan_out[5:0] on core_clk flops, chain 6 on link_clk and chain
7 on cfg_clk. No chain crosses a clock domain, so no lockup latch is needed. The kit's scan flops (SDFH) have only an
inverting output, so each chain inverts at every stage, and the shift simulation accounts for that. No chain ends on a
synchronizer's first stage. Each first stage feeds the scan input of its own second stage, so its output net gains no
load and never runs to a pin. The flops are swapped and stitched by the flow's own odb script after the power grid,
because scan_replace fails on ASAP7. The script orders each chain by placement, and the floorplan check holds the six core
chains within 5% of each other in length.

Floorplan
---------

The 18 macros take 8,520 um2:

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - fakeram_256x64 (value banks)
     - 8
     - 16.72 x 42.0
     - 8 x 702 = 5,616
   * - fakeram7_256x32 (calendar)
     - 4
     - 8.36 x 42.0
     - 4 x 351 = 1,404
   * - fakeregfile_64x64 (lane FIFOs)
     - 4
     - 8.36 x 28.0
     - 4 x 234 = 936
   * - fakeregfile_128x64 (staging)
     - 2
     - 8.36 x 33.6
     - 2 x 281 = 562

The floorplan step derives the core from the synthesized netlist. The placed cells are the synthesized cell area plus 4%
for the tree, taps and repair, plus the growth of every flop swapped for its scan twin, plus 490 um2 of macro and shift
hold buffers. The core is (placed cells + macros) / 0.52 at an aspect of 1.08, rounded to whole sites and rows. The macro
arrangement sets a floor of 173.96 x 162.00 um under it, which the derived outline clears. At commit f3a848e this gave a
core of 195.70 x 211.41 um (41,370 um2, so about 13,000 um2 of placed cells were planned) and a die of 200.02 x 215.73 um
with a 2.16 um margin. The placement of that commit holds 93,350 cells at 52.9% utilization.

The routed database of flow run 9 holds 15,155 um2 of standard cells by the sign-off's count (no fill, decap or taps),
in a core of 199.85 x 215.73 um. The clock tree, about 12,000 hold buffers and the
repairs after placement added far more than the 4% and 490 um2 that the derivation allows. At 52% that cell area asks for
(15,155 + 8,521) / 0.52 = 45,531 um2 of core, which at the aspect of 1.08 is 205.3 x 221.8 um, or a die of
209.6 x 226.1 um with the same margin.

The derivation now counts the tree and repair as 11.5% of the synthesized cell area and the hold buffers as 850 um2,
both from run 9. The sign-off limit on the die is 47,500 um2, and a core derived above it is narrowed at the same aspect
until the die fits, so the utilization rises instead. The RTL of flow run 29 synthesizes to 103,539 cells (12,830.3
um2), 9,046 more than release 1.2's RTL, mostly for the two steps of the early allowance and the waiting-head bound in
the lanes. At 52% it asks for a core of 210.55 x 227.34 um (a die of 49,776 um2), so the core is narrowed to 205.58 x
221.94 um and the die is 209.90 x 226.26 um (47,492 um2), with a planned utilization of 54.6%.

.. code-block:: text

               north: link 0 .. link 3 pins, link_clk, link_rst_n
      +------------------------------------------------------------+
      | FIFO0   FIFO1   FIFO2   FIFO3    ingress: link side on top, |
      |                                  lanes, mapper, crossbar    |
      |                                                              |
      |        release            | pair 0 | pair 1 | egress 0       | east: fab0
      |        (occupancy, pick,  |--------+--------| staging        |
      | CAL CAL grant, instant)   | pair 2 | pair 3 | egress 1       | east: fab1
      | CAL CAL                   |        |        | staging        |
      |  register port                                               |
      +------------------------------------------------------------+
      core_clk, scan_clk       south: cfg pins (west), grant pins (east)

The script places every macro by query from the netlist. The FIFOs stand flush with the north edge, each centred in its
link's quarter of the width, with the link-side logic between them and the pins. The value pairs fill the east half in a
two-by-two grid, 26 um above the south edge, 12 um apart across and 14 um apart up. Pair r holds banks 2r and 2r + 1,
which face each other across a 12 um channel holding the pair's write queues and its address and read registers, with the
left bank mirrored (MY) so that both pin edges face the channel. The staging buffers stand flush with the east edge, each
beside its pair row, with a 24 um channel to the pairs. They are placed in R0, which keeps their pins on the west edge,
facing the egress logic in that channel rather than the fabric pins. The release region sits west of the
pairs, so the pick's read addresses and the occupancy updates stay short, and the crossbar runs from the lanes south-east
into the pair channels. The four calendar banks form a two-by-two block in the south-west, 22 um above the south edge, in
two columns facing each other across a 12 um channel. A single column would take 4 x 42 = 168 um of the 211 um west edge
and leave no room for FIFO0 and the register port. Macros sit flush with the core edge or at least 10 um from each other
and the edge, because short rows beside a macro get no taps, and every macro has a 2 um halo without rows.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Pins
     - Count
   * - north
     - link 0 (west) to link 3, each in its quarter, link_clk and link_rst_n in the centre
     - 4 x 66 + 2 = 266
   * - east
     - fabric port 0 in the north half, port 1 in the south half
     - 2 x 75 = 150
   * - south
     - cfg_clk, cfg_rst_n and the register port in the west half, grant in the east half
     - 2 + 83 + 49 = 134
   * - south, west end
     - core_clk and scan_clk 1 um from the corner, then core_rst_n, scan_en, test_mode, scan_in and scan_out
     - 21

The pins are on M4 on the east edge and M5 on the north and south edges. Signals route on M2 to M7, and so do the leaf
nets of the clock trees. The nets between two tree cells route on M6 and M7.

Power
-----

The grid is built by the flow's own power grid script:

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - Layer
     - Direction
     - Straps
     - Purpose
   * - M1, M2
     - horizontal
     - 0.018 um rails on every row, 0.54 um pitch
     - cell supply
   * - M5
     - vertical
     - 0.12 um at 5.4 um pitch
     - crosses each macro's M4 supply pins
   * - M6
     - horizontal
     - 0.288 um at 5.4 um pitch
     - joins the M5 straps
   * - M7
     - vertical
     - 0.544 um at 21.6 um pitch, under the M9 straps
     - joins M6 to M8, because M6 and M8 both run horizontally
   * - M8, M9
     - horizontal, vertical
     - 1.6 um at 21.6 um pitch
     - upper mesh; the M9 straps are the block's supply pins

The via arrays from M6 to M7 and from M8 to M9 use cut pitches of 0.078 and 0.114 um, because the default arrays break the
kit's V6 spacing and V8 rules. The power grid step checks that every supply connects. No signal or clock routes above M7.
The block is flat, so the 3% static IR limit is all its own, measured from the M9 pins, on each rail at the typical corner
(21 mV of 0.7 V).

For IR the macros count 3.0 mW per 256x64 bank, 2.0 per 128x64 buffer, 1.8 per 256x32 bank and 1.5 per 64x64 FIFO, which is
8 x 3.0 + 2 x 2.0 + 4 x 1.8 + 4 x 1.5 = 41.2 mW, or 59 mA at 0.7 V. 28 mW of it sits in the east half with the banks and the
staging buffers, so the mesh is checked there first. The cell power comes from the workload run's activity. No IR analysis
has been run yet, and its macro figures will be estimates, because the macros have only a typical, abstract Liberty model.

Cells and thresholds
--------------------

The budget is about 50,000 placed cells, and SLVT cells may be at most 28% of them, for mask cost. The logic is mapped to
RVT and LVT, and SLVT is used only by the timing repair on the longest paths: the pick loop, the 48-bit time compares and
the mapper's division steps. SLVT was 5.1% of the cells at the placement of commit f3a848e. Every clock cell (the test
muxes, the regional gates and the tree's buffers) is SLVT, about 1.4% of the cells, as Clocks and the trunk gives.
The RTL is pipelined so that placed timing at SS is within 5% of the period before routing starts, and that placement
ended at -21.5 ps on core_clk with ideal clocks, on the lane's first mapping stage. The largest flop groups are the
occupancy ring (2,048 bits), the mapper table (16 x 68 bits), the tag FIFOs (2 x 128 x 9 bits) and the eight bank queues.
The release pick also works against the 218 ps read time of the banks. That figure, and every macro delay in the timing,
comes from the typical-only macro model and is an estimate.

The sizing parameter DOMAINS is the number of tracked domains, from 12 to 16, and every unit and macro exists at every legal
value. It is chosen from the cell count at the first synthesis.

The first full synthesis (the RTL of commit 219a29b through the flow's synthesis script) gave 95,871 cells
(12,235 um2 of standard cells) at DOMAINS = 16 and 87,765 cells (11,262 um2) at DOMAINS = 12. Both are well above the
estimate, so DOMAINS is set to 12, the legal value nearest to it. The remaining excess stays open, with its cause: the
ingress lanes and mapper table (30,200 cells), the release (22,700) and the two egress tag FIFOs (7,700 each) are each
larger than the plan assumed.

The planned size is therefore corrected by measurement. The frozen RTL synthesizes to 94,256 cells at DOMAINS = 12 (flow
run 9), and the estimate of about 50,000 stands beside that figure only as the original plan. By unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2, macros included)
   * - ingress (link receivers, lane FIFOs, lanes, mapper table, crossbar)
     - 35,658
     - 5,580.0
   * - release_unit
     - 22,412
     - 4,210.0
   * - egress_port (two)
     - 15,298
     - 2,517.2
   * - value_pair (four)
     - 13,356
     - 7,321.2
   * - config_registers
     - 6,895
     - 883.9
   * - cfg_port
     - 442
     - 66.0
   * - top level (resets, gates, muxes)
     - 419
     - 59.1

The clock tree, the timing repair and the hold buffers come on top of the synthesized cells and are not part of that size.
In run 9 they were 1,880 clock cells, 8,344 repair buffers and 11,631 hold buffers, 21,855 in all.

Verification
------------

The testbench is written from Interface by another engineer than the RTL's author. It has twelve runs, and Design review
lists which finding each covers and its state at commit ed7e160. The two Murphi models of the messages and of the release
pipeline, and what they leave out, are described in Protocol models. Both pass (``make model``).

Two runs hold the design to the reset rules of Interface (Resets). The resets run applies each reset alone in
mid-traffic and makes an access in the first cycle after each one ends: a grant, a register read and link headers after
the core reset, the first flit after the first credit together with a fabric transfer and a register read after the link
reset, and a fabric transfer and a register read after the register port reset. It also raises a register write while
the core reset holds cfg_ack back and checks that the write is acknowledged only after the reset and then reads back.
The reset_min run uses the minimum lengths throughout. It starts from all three resets together, sweeps the core reset,
the link reset and their combinations with the register port reset over the crossing of one update, moves the end of the
core and link resets in steps of a third of a nanosecond, places the core and link resets at every flit position, and
sweeps the register port reset (in 6 ns steps) and then the core reset (in 2.1 ns steps) over a register access crossing
into the core and back. It ends with ten trials from a random start state (traffic, fabric ready, credit limits) in
which a random set of resets is applied at a random moment (``+reset_random=N``, ``+reset_sweep=N`` set the counts). In
every run the scoreboard and the reference model check what comes out, and the monitors check that fabP_valid, every
linkN_credit and cfg_ack stay low while the logic behind them is in reset, that a grant inside a core reset is ignored
and that flits inside a link reset are not stored.

Some cases are not covered. A fabric transfer in the first cycle after a core reset cannot happen, since the reset clears
run and fabP_valid stays low until the next run. Grants keep flowing through link and register port resets, but none is
placed in exactly the first cycle after them. The random start state has no register access in flight and keeps the
calendar and domain plan of the run. The core reset's 2.1 ns steps over a register access reach every cfg cycle but only
every other core cycle. The patched bench of release 1.2 adds the reset steps to the credits run: a CREDIT_LIMIT write
stepped over nine core cycles before a core reset, across the end of one, against a register port reset, inside a link
reset and a core reset within it, and as back-to-back writes to two lanes, each on every lane, and a limit lowered inside
a long link reset. Only the crossing model (``make limit-crossing``) can judge a mixed load, since zero-delay simulation
never mixes bits.

The RTL is frozen at commit 8164c59. From then on an RTL change needs a reason from a report, a review or a failing
test, and its commit message names it. Coverage is judged in CI from the freeze on. Sign-off's coverage check gave 100%
of the lines (1,066) and of the branches (426) on the frozen RTL, with three exclusions whose reasons stand in the
sign-off coverage list: a calendar length above 1,024, a credit limit of 0 or above 64, and a lane allowance that can
never fall below the one held. Release 1.1's RTL stays as it was, and release 1.2's change stands as a patch in eco/,
applied to copies in the build folder. On the patched RTL and bench the coverage check again gave 100% of lines and
branches with the same three exclusions, the credit limit's with a reason that holds for the fix (sign-off of the
ECO's configuration, flow runs 20 and 21).

The patched bench's run_start_status test (``make run-start-status``, 8 seeds at DOMAINS 12 and 16) holds the grant
below START_TIME after three run starts: the first after power-up, one after a run stopped while the release stood at
an instant from 6 to 12 of a 16-instant calendar, and one after a core reset in such a run. It reads STATUS three times
before the release enters instant 0 and once after a grant at START_TIME lets it enter, and each read must give instant 0
(Interface, Runs). ``make run-start-status-mutant`` shows it failing when the calendar keeps, across a reset or run start,
the indices of the instants that followed the previous run's last one.
