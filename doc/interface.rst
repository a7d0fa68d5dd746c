Interface
=========

The reconciler takes net updates from four links on the north edge and releases them to two fabric ports on the east edge,
in the order of the edge instants that the calendar lists. The rack master's time grant and the register port enter on the
south edge. This page gives what is seen at the pins, to the level a testbench can check. How the units inside produce it is
in the specification.

Ports
-----

In the tables, N is a link (0 to 3) and P a fabric port (0 or 1). Budgets are the external delays that the constraints
take from the specification's limits. Every input except fabP_ready is registered by its first flop, and every output comes
straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 14 14 34

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Side
     - Meaning
   * - core_clk
     - in
     - 1
     -
     -
     - south-west corner
     - core clock, 850 MHz (1.176 ns)
   * - link_clk
     - in
     - 1
     -
     -
     - north, centre
     - link clock, 781.25 MHz (1.28 ns), asynchronous to core_clk
   * - cfg_clk
     - in
     - 1
     -
     -
     - south, west half
     - register port clock, 100 MHz, asynchronous to both
   * - scan_clk
     - in
     - 1
     -
     -
     - south-west corner
     - 100 MHz, clocks every flop in scan shift
   * - core_rst_n
     - in
     - 1
     - asynchronous
     -
     - south-west
     - core reset, active low
   * - link_rst_n
     - in
     - 1
     - asynchronous
     -
     - north, centre
     - link reset, active low, shared with the link partners' transmitters
   * - cfg_rst_n
     - in
     - 1
     - asynchronous
     -
     - south, west half
     - register port reset, active low
   * - linkN_flit
     - in
     - 64
     - link_clk
     - input delay 560 ps
     - north, link 0 westmost
     - header or value flit
   * - linkN_valid
     - in
     - 1
     - link_clk
     - input delay 560 ps
     - north
     - one flit in this cycle
   * - linkN_credit
     - out
     - 1
     - link_clk
     - output delay 560 ps
     - north
     - one credit returned in this cycle
   * - fabP_data
     - out
     - 64
     - core_clk
     - output delay 590 ps
     - east, port 0 in the north half
     - value word
   * - fabP_domain
     - out
     - 4
     - core_clk
     - output delay 590 ps
     - east
     - destination domain of the word
   * - fabP_group
     - out
     - 3
     - core_clk
     - output delay 590 ps
     - east
     - net group of the word
   * - fabP_last
     - out
     - 1
     - core_clk
     - output delay 590 ps
     - east
     - final beat of the instant on this port
   * - fabP_empty
     - out
     - 1
     - core_clk
     - output delay 590 ps
     - east
     - beat carries no word
   * - fabP_valid
     - out
     - 1
     - core_clk
     - output delay 590 ps
     - east
     - beat offered
   * - fabP_ready
     - in
     - 1
     - core_clk
     - input delay 650 ps
     - east
     - fabric takes the beat, not registered
   * - grant_time
     - in
     - 48
     - core_clk
     - input delay 470 ps
     - south, east half
     - granted time G
   * - grant_valid
     - in
     - 1
     - core_clk
     - input delay 470 ps
     - south, east half
     - grant_time is a new grant in this cycle
   * - cfg_req
     - in
     - 1
     - cfg_clk
     - input delay 4 ns
     - south, west half
     - four-phase request
   * - cfg_write
     - in
     - 1
     - cfg_clk
     - input delay 4 ns
     - south, west half
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 16
     - cfg_clk
     - input delay 4 ns
     - south, west half
     - byte address
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - input delay 4 ns
     - south, west half
     - write data
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - output delay 4 ns
     - south, west half
     - four-phase acknowledge
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - output delay 4 ns
     - south, west half
     - read data, valid while cfg_ack is high after a read
   * - scan_en
     - in
     - 1
     - scan_clk
     - 4 ns in shift
     - south-west
     - shift enable
   * - test_mode
     - in
     - 1
     - scan_clk
     - 4 ns in shift
     - south-west
     - selects scan_clk at every clock root and holds the regional gates open
   * - scan_in
     - in
     - 8
     - scan_clk
     - 4 ns in shift
     - south-west
     - chain inputs
   * - scan_out
     - out
     - 8
     - scan_clk
     - 4 ns in shift
     - south-west
     - chain outputs

Every figure here holds with each clock within 1% of its rated frequency.

In the functional mode scan_en and test_mode are held at 0. In scan shift both are 1 and scan_clk is the only clock.
Chains 0 to 5 hold core_clk flops, chain 6 link_clk flops and chain 7 cfg_clk flops. The scan flops have only an inverting
output, so a chain inverts its data once per stage. The chain lengths are set by the stitching step and reported by the
flow.

Time
----

Times are 48-bit and compare modulo 2^48. We write a <= b when (b - a), taken as a signed 48-bit number, is at least 0.
This holds for timestamps, edge times, instant times and grants alike. The compare is only meaningful between times
less than 2^47 apart, so every time in use at once must lie within that distance of the others.

The calendar lists L instants (CALENDAR_LENGTH). Entry i holds a 16-bit delta and a 16-bit domain mask. Instant 0 after the
run starts is at T = START_TIME, and each later instant is at the previous instant's time plus the delta of its own entry.
After entry L-1 the calendar wraps to entry 0, whose delta is used from the first wrap on. Every delta that is applied
must be at least 1, so that no two instants share a time: domains due at one time share one entry's mask. Domain d is due
at every instant whose mask has bit d, and these instants are the edges of d. Mask bits of d = DOMAINS and above are stored
and read back, and the release ignores them. Software must program FIRST_EDGE[d], PERIOD[d] and the calendar so that the
k-th edge of d after the run start is at FIRST_EDGE[d] + k x PERIOD[d], because the links are mapped with the period and
the words are released with the calendar.

Links
-----

A flit is transferred in every link_clk cycle with linkN_valid high. An update is two flits on one link: a header and then
its value. The receiver counts flit positions from the end of a link reset only, so the first flit after a link reset is a
header and positions then alternate. No other event (core reset, run, link enable, drops) changes the count.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - [63:60]
     - destination domain d
   * - [59:57]
     - net group g
   * - [56:48]
     - reserved, ignored
   * - [47:0]
     - source timestamp t

The value flit is the 64-bit word, carried to the fabric unchanged.

**Credits.** The sender may send a flit only while it holds a credit, and each flit uses one. A cycle with linkN_credit
high returns one credit, and the receiver returns at most one per link_clk cycle. It issues a credit whenever the credits
that the sender holds plus the lane FIFO entries in use are below CREDIT_LIMIT[N]. So after a link reset the credits come
in consecutive cycles until the sender holds the limit, every entry that the core side frees returns one credit, and
after a core reset every credit that the sender lacks comes back. The link side sees freed entries through a synchronizer,
so a credit follows its entry by a few cycles. A flit sent without a credit breaks the protocol, and its outcome is not
defined.

A new CREDIT_LIMIT[N] is in use on the link side at most 40 link_clk cycles after the cfg_ack of its write, or at most
20 link_clk cycles after link_rst_n rises when the write is performed during a link reset, whichever is later. Until
then credits are issued against the old limit or the new one, and the sender never holds more than the larger of the
two. The link side never holds any other value (Resets, A credit limit write and a reset).
Credits already held are never taken back, so after the limit is lowered the sender uses up its extra credits before it
gets another one.

**Mapping.** The lanes read their FIFOs only while CONTROL.run is 1. An update (d, g, t) lands on the first edge of domain d
later than t. With E_d the earliest edge of d not yet released and delta = t - E_d, the lane decides as follows:

- delta below -PERIOD[d]: the update is late. It is dropped and counted (COUNT_LATE, ERROR[1]).
- -PERIOD[d] <= delta < 0: it lands on E_d, which can be the instant being released now.
- otherwise, with q = floor(delta / PERIOD[d]), it lands on E_d + (q + 1) x PERIOD[d] when q is at most 14.
- q of 15 or more: the update waits at the head of its lane until the release has moved far enough. Updates behind it on
  the same link wait too, the FIFO fills and the credits stop.

So an update can land on any of the 16 edges E_d to E_d + 15 x PERIOD[d]. For example, with PERIOD[d] = 10 and E_d = 1000,
t = 995 lands on 1000, t = 1000 on 1010, t = 1149 on 1150, t = 1150 waits, and t = 989 is late.

**Drops and errors.** Each update that a lane reads is checked in this order:

1. A link with its bit of CONTROL.link_enable clear still takes flits into its FIFO and returns their credits, but its
   lane drops every update whole. These drops are not counted and not order-checked, and such an update does not become
   the previous update of the order check.
2. The timestamp is compared with that of the previous update read on the same link since the last core reset, link reset
   or run start. A lower timestamp is an order error (COUNT_ORDER, ERROR[0]), and the update is still handled by its own
   timestamp. Updates dropped in steps 3 and 4 are order-checked as well. An update below the highest timestamp read on its
   link since that reset or run start lands on its edge or, if the release has already passed that edge, is dropped as
   late. Behind a head that waits beyond the window (Time grant), such an update, and one read after a run start that
   came while the head waited, is also dropped as late when it lands on an edge of the head's domain that the release
   must leave to bring the head into the window, or on an instant below such an edge. Every other update behind the
   head lands on its own edge.
3. A domain of DOMAINS or more, or a domain with its DOMAIN_ENABLE bit clear, drops the update (COUNT_BAD_DOMAIN,
   ERROR[2]). A domain with PERIOD[d] = 0 always falls here, because it cannot be enabled.
4. A late update is dropped (COUNT_LATE, ERROR[1]).

Every dropped update frees both of its FIFO entries, so its two credits return.

Time grant
----------

A core_clk cycle with grant_valid high delivers the grant G = grant_time. The rack master must keep its promise: G is sent
only once the last flit of every update that lands on an edge earlier than G has been at this chip's link pins, no later
than the core_clk edge that samples grant_valid. The master must never send a lower grant than the one before. Grants are
taken while the run bit is clear as well, a grant stays in force across a run start, and a grant during a core reset is
ignored. Grants arrive with no acknowledge.

The release uses G_eff, the least of four lane allowances, and a lane allows a grant as follows:

- Lane N allows G once every update whose last flit was at its link pins by the edge that sampled grant_valid, and which
  lands on an edge earlier than G, has been written to its bank or dropped. A lane with no such update allows G a few
  cycles after it arrives.
- When only one update u (timestamp t_u) is left of those the lane counted for G, the lane allows min(G, t_u) while u
  is still being mapped, since u lands on an edge later than t_u. Once it finds the edge E_u on which u lands, it allows G
  at once if E_u is not earlier than G, and otherwise allows E_u first and G once u is written. The release can then
  cross the instants below u's edge and enter u's instant before the word is written, and it leaves that instant only
  after the word has been released.
- While the lane's head waits beyond the window, the lane allows the newest grant with an edge bound as soon as every
  update it read ahead of the head has been written or dropped. Under the bound the release leaves an instant only if
  its time is at or below the bound. The bound is the latest of the last edge of the head's domain that the release
  must leave to bring the head into the window, 16 periods below the head's own edge, the time just below the last
  grant that the lane allowed in full, and, once the lane has read their headers ahead, the lowest timestamp among the
  head and the updates behind it that reached the pins by the sampling of a grant G_s, and G_s less one. The lane
  reaches that edge at one period a cycle from the cycle in which the head first waits. The bound holds until the lane
  allows the grant whose snapshot held the head in full, and the allowance then becomes that grant. The updates behind
  the head are read only after it, and beyond their timestamps nothing is assumed of them. While an update ahead of the
  head is still on its way to its bank, the head allows nothing. A run start ends the bound, and the allowance falls to
  the time just below the last grant allowed in full, until the head, looked up again in the new plan, waits again or
  maps.
- An allowance never decreases, except behind a waiting head. There the end of the edge bound lowers it from the newest
  grant to the grant whose snapshot held the head, and an update behind the head that lands below that grant lowers it
  to the update's edge. G_eff exists once every lane has allowed a grant.

The release enters instant I + 1 only when time(I + 1) <= G_eff, every word of instant I has been picked and no lane's
edge bound lies below time(I). An update for the instant being released is released whenever it arrives.

Runs
----

Setting CONTROL.run (0 to 1) starts a run: E_d = FIRST_EDGE[d] and the ring index of every domain returns to 0, every
stored word is discarded, and the release stands before instant 0. It enters instant 0 like any other, once
START_TIME <= G_eff, and sends no beat before that. STATUS reads instant 0 both before and after that entry. The fabric
counts instants from instant 0, so the first beats with fabP_last close instant 0.

Clearing run stops the lanes, which leave their FIFOs unread, and the release, which stops picking and advancing. The
instant being released is not closed on the ports. Beats already picked still leave the fabric ports, and words still
stored wait for the next run start, which discards them. A run may be started again only once both ports have handed
over every beat of the previous run. The outcome of a run start with beats still waiting at a port is not defined.

Fabric ports
------------

A beat is transferred in every core_clk cycle in which fabP_valid and fabP_ready are both high. Once fabP_valid is high,
the beat and fabP_valid stay as they are until the transfer, except that a core reset drops fabP_valid. fabP_ready can
change in any cycle and needs no relation to fabP_valid.

Each port gives its beats in instant order, and each instant that the release passes ends on each port with exactly one
beat that has fabP_last set:

- A word beat (fabP_empty = 0) carries fabP_last when its pick empties the instant and the release moves to the next
  instant in the same cycle, which needs time(I + 1) <= G_eff.
- Otherwise the port closes the instant with one beat that has fabP_empty and fabP_last set, even after words of that
  instant. An instant with no word on a port gives only this beat there.

An empty beat has fabP_data, fabP_domain and fabP_group at 0. After a core reset, fabP_domain, fabP_group, fabP_last and
fabP_empty are 0, and fabP_data has no defined value until the first beat. The fabric merges the two ports by instant.

Any word of an instant can leave on either port, and the order of words within one instant on one port is free, with one
exception. Two words of one (domain, group) in one instant leave on the same port, in the order of their bank writes (a
repeat, below).

**Duplicates and repeats.** Two updates of one word (domain, group and edge) are either a duplicate or a repeat. The
second update replaces the first if its bank write comes no later than the core cycle in which the first word is picked,
because that pick's bank read then returns the newer value. This includes a write in the pick's cycle or the cycle
before, whose occupancy update comes too late for the pick. The word leaves once with the newer value, and
COUNT_DUPLICATE counts 1 (ERROR[3]). A later bank write is a repeat. The second word is stored and released again in the
same instant, on the port of the first word and after it, and it is not counted. The pick is not seen at the pins, so a
testbench checks the outcome: every beat carries the newest value written before its read, no update leaves twice, two
beats of one word in one instant are on one port in write order, and COUNT_DUPLICATE equals the number of updates that
never left. When the two updates come on different links, the order of their bank writes is free.

Register port
-------------

The register port is a four-phase handshake on cfg_clk:

1. The requester raises cfg_req with cfg_write, cfg_addr and cfg_wdata, and holds them stable until cfg_ack rises.
2. The core performs the access, and cfg_ack rises with cfg_rdata valid for a read.
3. The requester drops cfg_req.
4. cfg_ack falls. The next request can then begin.

cfg_rdata is 0 after a write and stays unchanged while cfg_ack is high after a read. Counted from the cfg_clk edge that
first samples cfg_req high, cfg_ack is high at most 4 cfg_clk cycles plus 19 core_clk cycles later. The cfg cycles are the
request register, the acknowledge synchronizer and the cfg_ack register, and the core cycles are the request synchronizer
(3) and the access inside the core (at most 16, of which a register takes 4 and a calendar entry 7). For a request driven
at the falling edge of cfg_clk that is 4.5 cfg_clk cycles plus 19 core_clk cycles from cfg_req. A new request is taken
only after cfg_ack has fallen.

Addresses are byte addresses of 32-bit registers, and cfg_addr[1:0] is ignored. Unmapped reads return 0, and unmapped
writes are ignored and not counted. Bits not listed read 0 and ignore writes. The registers are reset by a core reset only.

.. list-table::
   :header-rows: 1
   :widths: 17 22 31 18 12

   * - Address
     - Name
     - Bits
     - Access
     - Reset
   * - 0x0000
     - CONTROL
     - [0] run, [7:4] link_enable[3:0]
     - RW
     - 0
   * - 0x0004
     - DOMAIN_ENABLE
     - [15:0] enable of domain d in bit d
     - RW
     - 0
   * - 0x0008
     - CALENDAR_LENGTH
     - [10:0] L, 1 to 1024
     - RW, held while running
     - 1
   * - 0x000C
     - START_TIME_LO
     - [31:0] time of instant 0, bits [31:0]
     - RW, held while running
     - 0
   * - 0x0010
     - START_TIME_HI
     - [15:0] time of instant 0, bits [47:32]
     - RW, held while running
     - 0
   * - 0x0014
     - STATUS
     - [0] running, [21:12] calendar entry of the current instant, [31] grant seen
     - RO
     - 0
   * - 0x0018
     - ERROR
     - [0] order, [1] late, [2] bad domain, [3] duplicate, [4] write while running
     - RW1C, sticky
     - 0
   * - 0x0020 + 4n
     - CREDIT_LIMIT[n], n = 0 to 3
     - [6:0] credits, 1 to 64
     - RW
     - 64
   * - 0x0040 + 4d
     - PERIOD[d], d = 0 to 15
     - [15:0] P_d
     - RW, held while running
     - 0
   * - 0x0080 + 8d
     - FIRST_EDGE_LO[d]
     - [31:0] E_d at run start, bits [31:0]
     - RW, held while running
     - 0
   * - 0x0084 + 8d
     - FIRST_EDGE_HI[d]
     - [15:0] E_d at run start, bits [47:32]
     - RW, held while running
     - 0
   * - 0x0100
     - COUNT_ORDER
     - [15:0] order errors, all links
     - RW, a write clears
     - 0
   * - 0x0104
     - COUNT_LATE
     - [15:0] late drops
     - RW, a write clears
     - 0
   * - 0x0108
     - COUNT_BAD_DOMAIN
     - [15:0] bad or disabled domain drops
     - RW, a write clears
     - 0
   * - 0x010C
     - COUNT_DUPLICATE
     - [15:0] duplicate words
     - RW, a write clears
     - 0
   * - 0x0110
     - COUNT_IGNORED_WRITE
     - [15:0] writes ignored while running
     - RW, a write clears
     - 0
   * - 0x1000 + 4i
     - CALENDAR[i], i = 0 to 1023
     - [15:0] delta, [31:16] domain mask
     - RW, held while running
     - not reset

"Held while running" means that a write while CONTROL.run is 1 is ignored, counted in COUNT_IGNORED_WRITE and sets
ERROR[4]. A CALENDAR read while running returns 0. The other rules of the map:

- DOMAIN_ENABLE bit d can be set only while PERIOD[d] is not 0, otherwise it stays 0. Bits of d = DOMAINS and above read 0
  and cannot be set. Writing 0 to PERIOD[d] also clears DOMAIN_ENABLE bit d, so an enabled domain never has period 0.
  DOMAIN_ENABLE can be written while running. Disabling a domain drops its later updates, and its stored words are still
  released at their edges. A head of that domain waiting on the window is looked up again only when the release passes
  an edge of the domain or a run starts, and it is dropped then if the domain is still disabled.
- PERIOD[d], FIRST_EDGE_LO[d] and FIRST_EDGE_HI[d] for d = DOMAINS and above are unmapped, so they read 0, ignore
  writes and never count a write while running.
- CALENDAR_LENGTH and CREDIT_LIMIT are stored as used: a written 0 reads back as 1, and a value above the maximum reads
  back as the maximum (1024 and 64). A CREDIT_LIMIT write reaches the link side as in Links (Credits), and a write that
  meets a reset as in Resets (A credit limit write and a reset).
- STATUS.running is CONTROL.run as the release has registered it. STATUS.grant seen is 1 while G_eff exists. A run start clears it, and it returns a few cycles later when every lane still holds an allowance.
- The counters saturate at 0xFFFF. Several events in one cycle add up, so two duplicates in one cycle count 2. An event
  in the core cycle of a write that clears its counter or ERROR bit is counted after the clear.
- The calendar macros are not cleared by a reset and keep their contents across one.

Resets
------

Each reset pin is asynchronous and is synchronized by two flops in its own clock. A reset takes effect at the latest on
the third rising edge of its clock after the pin falls, and it ends, as seen from inside, at the latest on the third
rising edge after the pin rises. From the fourth edge on, the outputs behind it are at rest: fabP_valid is low after
core_rst_n falls, every linkN_credit is low after link_rst_n falls, and cfg_ack is low after cfg_rst_n falls. No port
accepts a transfer while the logic behind it is in reset.

**Core reset alone.** Every core register, the occupancy, the lane state, the mapper table and the staging buffers are
cleared, so every stored word and every beat not yet taken is lost. Every regional clock gate is held open through the
reset, so the gated flops see it. fabP_valid is low throughout, grants are ignored, and the registers return to their reset
values (run is clear afterwards). The link side sees the reset through two synchronizers and returns no credit from 10 ns
after core_rst_n falls (3 core_clk cycles, 3 link_clk cycles and the credit register). It drops its FIFO pointers and
discards arriving flits while the reset lasts and after it up to the next header, keeping the flit position count. Once
it sees the core reset end, it stores again from the next header and returns every credit the sender lacks, which covers
the entries dropped with the pointers and those freed but not yet credited. The sender then holds CREDIT_LIMIT[N] credits
(64 after the reset). A CREDIT_LIMIT write performed after the reset takes effect as in Links (Credits), so until then
credits are issued against 64 or the new limit, and the sender never holds more than the larger of the two. An update whose header reaches the pins at least 9 ns after core_rst_n rises is stored, and one
before that may be discarded. The register port side holds back the rise of cfg_ack from 3 core_clk cycles plus 3 cfg_clk
cycles after core_rst_n falls until the reset has ended, but an acknowledge already high stays high.

**Link reset alone.** The link side is cleared: FIFO pointers, flit position, credit count. The core side flushes the four
lanes, including a header waiting for its value, and returns its FIFO pointers to zero. Flits in the FIFOs are lost, and
words already in the banks stay and are released as usual. linkN_credit stays low through the reset, and flits that
arrive during it are ignored. The link side issues no credit until it has seen the core's flush acknowledge go high and
fall again, so the first credit comes at the earliest on the third link_clk edge after link_rst_n rises and at the latest
8 link_clk cycles plus 4 core_clk cycles (15.1 ns with both clocks 1% slow) after it. Flits that arrive before that first credit are not stored but
count for the flit position. The link partner's transmitter is reset by the same pin and must restart with a header and
no credits, counting credits from the third link_clk edge after link_rst_n rises. The registers, including CREDIT_LIMIT,
keep their values.

**Register port reset alone.** Both sides of the handshake return to idle, and cfg_ack is low through the reset. An access
in progress when cfg_rst_n falls can still be acknowledged up to the third cfg_clk edge after the fall, and is then
performed. Otherwise it is never acknowledged, and it may or may not have been performed. A request that is
still high when the reset ends belongs to that access, so it must fall before a new request is taken. A request raised
after cfg_rst_n rises is performed once, when the reset has ended. The registers keep their values.

**A credit limit write and a reset.** The link side holds 1 during a link reset, 64 while it sees a core reset, and
otherwise a value that CREDIT_LIMIT[N] has held: never a word made of some bits of one value and some of another. A
write is performed in the core cycle in which the register loads, and k counts the core cycles from then to the first
cycle in which the core sees its reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Limit on the link side
   * - Write performed k = 0 to 8 core cycles before a core reset
     - The old value, then the written value if the copy took it before the reset was seen, then 64 from the reset on.
       After the reset CREDIT_LIMIT reads 64, and the write is performed again only if its request is still high.
   * - Write whose cfg_ack rose before the core reset
     - The written value, then 64. The link side has loaded the write before its cfg_ack rises.
   * - Write performed in the first core cycle after a core reset ends
     - 64, then the written value, in use at most 40 link_clk cycles after the write's cfg_ack.
   * - Register port reset during the write
     - The old value or the written value, since the write may or may not have been performed (Register port reset
       alone).
   * - Write performed during a link reset
     - 1 during the link reset, then the old value, then the written value at most 20 link_clk cycles after link_rst_n
       rises.
   * - Core reset during a link reset, or the reverse
     - 1 during the link reset and 64 while the core reset is seen, then 64 until a later write.

In every case no sender holds more credits than the larger of the old and the written limit, or 64 after a core reset.

**Minimum lengths.** Each reset pin must stay low long enough for every crossing it must clear. We count a level change as
seen by a two-flop synchronizer at most three destination cycles later, and a level as seen for certain when it lasts two
destination cycles. The pin's own synchronizer can shorten the internal reset by up to two cycles of its clock, which is
added last. With T_core = 1.176 ns, T_link = 1.28 ns and T_cfg = 10 ns:

.. list-table::
   :header-rows: 1
   :widths: 14 56 14 16

   * - Reset
     - Worst path that must finish inside the reset
     - Internal
     - Pin low at least
   * - core_rst_n
     - The reset level must last 2 cfg cycles for the register port side to see it and hold cfg_ack. This is longer than
       the 10 core cycles (11.8 ns) that the ingress needs, which cover the link side's round trip (3 link cycles to see
       the reset, 1 to drop the pointers, 3 core cycles for the zero write pointer to come back,
       4 x 1.28 + 3 x 1.176 = 8.65 ns), and longer than the regional gates' 2 core cycles.
     - 2 x 10 = 20 ns
     - 20 + 2 x 1.176 = 22.4 ns, taken as **24 ns**
   * - link_rst_n
     - The core side must see the reset and flush the lanes: 3 core cycles to see it, 1 for the ingress enable flop and 1
       for the gated flush edge. The flush handshake holds the credits until the core confirms, so the zero read pointer
       need not reach the link side inside the reset, but we keep the time for it, 3 link cycles:
       5 x 1.176 + 3 x 1.28.
     - 9.72 ns
     - 9.72 + 2 x 1.28 = 12.3 ns, taken as **13 ns**
   * - cfg_rst_n
     - 1 cfg cycle to drop the request, 3 core cycles for the core to see it, up to 16 core cycles to finish an access in
       progress, then 3 cfg cycles for the acknowledge to fall on the cfg side: 4 x 10 + 19 x 1.176.
     - 62.3 ns
     - 62.3 + 2 x 10 = 82.3 ns, taken as **90 ns**

The lengths hold for resets alone and for overlapping resets from a known state. At power-up, when core_rst_n and
cfg_rst_n fall together from an unknown state, the core reset must also outlast the register port's own reset, since
the core side otherwise synchronizes an unknown request level and performs an access with unknown words. The port side
drops its request level within 3 cfg cycles of the pin, and the core sees that within 3 core cycles, so core_rst_n must
then stay low for at least 3 x 10 + 3 x 1.176 + 2 x 1.176 = 35.9 ns, or 36.3 ns with both clocks 1% slow, taken as
**37 ns**. The four-state reset check
found this case: with core_rst_n low for 24 ns every core and link output was still unknown 2,000 core cycles later.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lanes write words to one bank queue in one cycle
     - One is taken and the other waits, round-robin between the lanes. Both words are stored, and which goes first is
       free and not visible beyond latency.
   * - A release read and a bank write on one bank in one cycle
     - The read goes first and the write waits in the bank's four-entry queue. Not visible beyond latency.
   * - Two updates of one word (domain, group and edge), on one link or on two
     - A duplicate or a repeat, as in Fabric ports (Duplicates and repeats). On two links the order of the bank writes
       is free, so either value can be the one that leaves.
   * - A register access during a core reset
     - Performed before the reset (and then undone by it), after it on the reset registers, or both. Which one is free.
       It is acknowledged once, cfg_ack does not rise during the reset, and the four-phase order holds at the pins. It
       is acknowledged at most 7 cfg_clk cycles plus 22 core_clk cycles after core_rst_n rises (3 core_clk cycles until
       the reset ends inside, 3 cfg_clk cycles until the register port side sees that, then the bound of Register
       port). A read returns the value after the reset when it is performed after it. A request raised after
       core_rst_n rises is performed normally, and is acknowledged within the later of this bound and that of Register
       port.
   * - A register access during a link reset
     - Performed as usual. A CREDIT_LIMIT write takes effect on the link side as in Resets (A credit limit write and a
       reset).
   * - A register access during a register port reset
     - As under register port reset above.
   * - A write to a register held while running, while CONTROL.run is 1 (calendar, periods, edges, start time, length)
     - Ignored, counted in COUNT_IGNORED_WRITE, ERROR[4] set.
   * - A DOMAIN_ENABLE write that sets bit d while PERIOD[d] is 0
     - Bit d stays 0. The other bits are written. Not counted.
   * - A write to STATUS
     - Ignored, not counted.
   * - An event and a register write that clears its counter or ERROR bit, at about the same time
     - The event can be counted before the clear or after it, which one is free at the pins.
   * - A CREDIT_LIMIT write during traffic
     - Takes effect as in Links (Credits). Credits already held are never taken back.
   * - A grant during a core reset
     - Ignored.

Performance at the ports
------------------------

Latency is at most 18 core cycles from an update's last flit at the link pins to its word at a fabric port, with the edge
already granted, fabP_ready high and no other traffic queued. It is counted from the first core_clk edge at which the
value flit is at the link pins to the core_clk edge of the transfer. "Already granted" means that a grant not earlier
than the update's edge was sampled no later than that first edge. The master may send a grant later than the edge only
once the value flit is at the pins, so such a grant is sampled at that first edge, while a grant equal to the edge may
come any number of cycles before it. When the grant also opens empty instants below the update's instant, the limit
holds for at most three of them, of which at most one may lie above the update's timestamp, and each further one adds
a cycle. The testbench prints the latency as ``FIGURE latency_cycles N``.

Throughput is two updates per core cycle sustained, one per fabric port, while no bank holds more than half of an
instant's due words and fabP_ready is high. It is measured at the fabric ports over the drain of a backlog of full slots
spread evenly over all domains, with the links feeding later slots at full rate, and printed as
``FIGURE updates_per_cycle X``. An instant whose words lie in one bank (bank b holds domains b and b + 8) drains at one word
per cycle.
