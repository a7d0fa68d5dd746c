Specification
=============

The reconciler sits between the board links and the local emulation fabric of the interconnect chip. Each board runs up to
16 ratioed design clocks on one virtual timeline, and a net that crosses from one board to another arrives as an update
with a source timestamp. The reconciler holds each update until the edge of its destination domain that follows the
timestamp, and then releases the updates to the fabric in the order of the edge instants, so that runs are deterministic.
It is one flat block, ``reconciler``, in ASAP7 at 850 MHz (SS 0.63 V 100 C), sized for about 50,000 placed cells and 18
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

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 20 22

   * - Unit
     - Clock
     - Region
     - Macros
     - Module
   * - Link receiver (4)
     - link_clk
     - ingress
     -
     - link_receiver
   * - Lane FIFO (4)
     - both
     - ingress
     - fakeregfile_64x64
     - lane_fifo
   * - Lane and slot mapper (4)
     - core_clk
     - ingress
     -
     - lane, mapper_table
   * - Write crossbar
     - core_clk
     - ingress
     -
     - write_crossbar
   * - Value pair (4, two banks each)
     - core_clk
     - pair 0 to 3
     - fakeram_256x64
     - value_pair
   * - Edge calendar
     - core_clk
     - release
     - 4 x fakeram7_256x32
     - calendar
   * - Release
     - core_clk
     - release
     -
     - release, g_eff
   * - Egress port (2)
     - core_clk
     - egress
     - fakeregfile_128x64
     - egress_port
   * - Register port
     - cfg_clk, core_clk
     - release (core side)
     -
     - cfg_port, config_registers

Every macro, clock gate, clock mux and synchronizer sits behind its wrapper (sram_2clk_64x64, sram_1rw_256x32,
sram_1rw_256x64, sram_2p_128x64, clock_gate, clock_mux, sync_cell), so no other module names a kit cell.

Units
-----

**Link receiver and lane FIFO.** The receiver counts flit positions from link reset, writes every flit into the FIFO and
keeps the sender's credits, as given in Interface. Its write pointer crosses into core_clk through two flops per bit on the
ungated core clock, and the lane's read pointer crosses back the same way.

**Lane.** The lane reads one flit a cycle into its read register. A header starts the mapping, and its value follows one
cycle later. The lane checks the link enable, the timestamp order, the domain and the late bound, in that order, and drops
a failing update whole, freeing both entries. A mapped update is offered to the crossbar with its bank (d[2:0]) and bank
address {d[3], slot[3:0], group[2:0]}, and it stays at the head until the crossbar takes it. An update beyond the window
waits at the head, and the lane stops reading until the release moves on.

**Mapper table.** The table holds P_d (16 bits), E_d (48 bits) and n_d (4 bits) for every domain, 68 bits each, shared by
the four lanes. It is loaded at the run start (E_d = FIRST_EDGE[d], n_d = 0). At each advance the release sends the mask
of the domains whose edge it has passed, and the table adds P_d to E_d and one to n_d for each of them.

**Write crossbar and value pairs.** Each bank has a four-entry write queue, and the crossbar keeps a credit count for each
queue beside the lanes, so a grant never crosses the block within one cycle. Lanes that want the same bank queue in one
cycle are served round-robin. Bank b holds domains b and b + 8. The banks are single-port, and a release read wins over a
write in the same cycle, so the write waits in its queue. Each pair's read registers feed both egress ports.

**Edge calendar.** Instant i is at bank i mod 4, address i / 4. A prefetch queue holds the next two instants with their
absolute times, computed as in Interface (Time), so the release never waits on a macro read at an advance.

**Release.** The occupancy ring has one bit for each (domain, slot, group), 2,048 bits. The bank write sets the bit, never
earlier. For the instant being released, a 128-bit current-occupancy register holds the bits of the current slots of the
due domains (16 per bank), with a 5-bit count of due words for each bank. Each cycle the pick takes the two banks with the
most words left (ties to the lower bank), in each the lowest occupied (domain, group), clears both bits and sends one read
to each port. Pick, clear and the zero test that allows the advance close in one cycle. The vector of the next instant is
prepared one cycle ahead from the ring. A bank write whose (domain, slot) matches the current or the prepared vector sets
its bit there in the same cycle as in the ring, so no write falls between the ring and those copies.

**Egress port.** Each port writes its released words into its 128x64 staging buffer and a 9-bit tag (domain, group, last,
empty) into a flop FIFO of the same depth. The read data comes two cycles after the pick (READ_LATENCY). fabP_ready drives
the load enable of the output register directly, and a registered copy steers the staging reads. An empty staging buffer
is bypassed. The release holds a credit count of EGRESS_CAPACITY (128) beats per port, and the pick stops for a port that
has no credit.

**Register port.** cfg_port runs the four-phase handshake on cfg_clk and passes the request into core_clk through a
synchronizer. config_registers performs the access in the release region and answers, and the acknowledge crosses back.
The configuration values cross into link_clk as static values qualified by the handshake.

Slot mapping
------------

The lane computes delta = t - E_d and decides late, current edge, mapped or waiting as in Interface (Links, Mapping). The
quotient q = floor(delta / P_d) only matters up to 14, so it has four bits, and the lane uses a four-step restoring
division instead of a full-width divider. Stage 1 forms delta and the range checks (delta < -P_d, delta >= 15 x P_d).
Stage 2 runs steps 3 and 2, and stage 3 runs steps 1 and 0 and adds n_d + q + 1 modulo 16. Each step compares the
remainder with P_d shifted left by the step number, a 20-bit compare.

For example, take P_d = 10, E_d = 1000 and n_d = 5, and an update with t = 1047. Then delta = 47 and 47 < 150, so it is in
the window. The steps compare 47 with 80 (q3 = 0), 47 with 40 (q2 = 1, remainder 7), 7 with 20 (q1 = 0) and 7 with 10
(q0 = 0), so q = 4. The update goes to slot 5 + 4 + 1 = 10, which is the edge at 1050.

The lane uses the E_d and n_d that it read in stage 1. An advance of d while the update is in stages 2 and 3 does not
change its slot, because the slot index names an absolute edge in the ring. The grant rule below makes sure that the
release never passes that edge before the word is written.

Release and grant
-----------------

The release moves from instant I to I + 1 when every due slot of I is empty, time(I + 1) <= G_eff, and each port has a
credit for its closing beat. The advance costs no cycle, and the picks of I + 1 start in the next cycle.

G_eff is the least of the four lanes' allowances. A lane takes a grant G from the grant capture register, waits a settling
time, and takes a snapshot of its synchronized write pointer. It allows G once every update wholly before the snapshot has
passed its bank write or been dropped. While its head waits on the window, it allows at most the head's timestamp, because
per-link order puts everything behind the head on later edges. A lane keeps one settling grant and the newest pending one,
and an empty or disabled lane allows a grant as soon as its settling time is over.

The settling time covers the path from the link pins to the synchronized pointer. A flit at the pins by the core_clk edge
that samples the grant is registered at the next link_clk edge and written into the FIFO one link cycle later, 2 x 1.28 =
2.56 ns or 2.2 core cycles. The write pointer then takes up to 3 core cycles through its synchronizer. So 5.2 cycles
suffice, and the lanes take their snapshot 6 core cycles after the edge that samples grant_valid. The grant capture
register has two stages, so a count that starts at its output only adds margin.

A worked example shows why the waiting head must bound the allowance. All periods are 10, the release is at instant 990,
and link 0's FIFO is full: its head is an update for domain 0 with t = 1150 (q = 15, waiting), and 31 updates for edge 1160
follow it. G = 1200 arrives. If the waiting head counted as settled, the release would run through the empty instants to
1170 while the queue was still being mapped, and the 1160 updates would be dropped as late. With the rule, lane 0 allows
only 1150. The release advances to 1000 and then 1010, which brings the head into the window (delta = 140, q = 14, edge
1160). The 31 updates behind it map to 1160 as well, the lane passes its snapshot, and only then allows 1200. The second
case that the rule covers is an update read after the snapshot but still in the mapper. If it was in the FIFO at the
snapshot, the lane holds the grant until it is written. If it was not, it reached the pins after the grant, so by the
master's promise its edge is not earlier than G, and the release cannot have left that edge.

Egress framing
--------------

The release decides the framing when it picks, so every beat that it sends already carries last and empty. A pick that
empties the instant sets last on its word only if the advance happens in the same cycle, that is when time(I + 1) <= G_eff.
At the advance, every port that did not send a last word in that cycle gets one beat with empty and last for instant I,
so each port ends each instant with exactly one last beat and no word of I follows it.

The release also records, for each (domain, group) of the current instant, the port that released it. A repeat in the same
instant may go only to that port, so the two words stay in order on one port. If both picks of a cycle need the same port,
only the pick of the fuller bank goes in that cycle. The table is cleared at each advance.

Pipeline and latency
--------------------

The limit is 18 core cycles from the last flit at the link pins to the word at a fabric port, with the edge granted and no
other traffic (Interface, Performance at the ports). One link_clk cycle is 1.28 / 1.176 = 1.09 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Link input register and FIFO write (two link_clk cycles)
     - 2.2
   * - Write pointer synchronizer (one cycle of phase, two flops)
     - 3
   * - FIFO read and read register
     - 2
   * - Wait for the header's mapping
     - 1
   * - Crossbar hop to the bank queue
     - 1
   * - Bank write and occupancy set
     - 1
   * - Pick
     - 1
   * - Bank read and pair read register (READ_LATENCY)
     - 2
   * - Staging bypass and output register
     - 1
   * - Total
     - 14.2

The header is read at least one cycle ahead of its value. The mapping wait is one cycle when the first of the three
mapping stages is taken in the header's read-register cycle, so that the mapping ends one cycle after the value's read
register. If all three stages follow the read register, the wait is two cycles and the total 15.2. The margin to the limit
is 3.8 cycles (4.5 ns) in the first case and 2.8 in the second. It covers a cycle lost to a read that wins over the bank
write, or to a crossbar conflict.

Throughput
----------

The target is two updates per core cycle, one per fabric port. The four lanes read one flit a cycle each, which is two
updates a cycle, and the pick sends two reads a cycle, one per port. Because the banks are single-port, the pick reads two
different banks. Taking the two banks with the most words left drains an instant of W words, of which the fullest bank
holds c_max, in max(ceil(W / 2), c_max) cycles. So the drain runs at two words a cycle whenever no bank holds more than half
of the instant's words. For example, with 13 domains and every slot full, banks 0 to 4 hold 16 words and banks 5 to 7 hold
8, so the 104 words drain in 52 cycles. An instant in which only domain 3 is due holds 8 words, all in bank 3, and drains
at one word a cycle. The closing beats go out in the advance cycle, so they cost no cycle.

The rate also falls below two while a port waits for fabric ready beyond its 128 beats of staging, or while the two picks
need the same port for repeats. The links themselves deliver at most 4 x 781.25 / 2 / 850 = 1.84 updates per core cycle,
so the figure is measured over the drain of a backlog of full slots spread evenly over all domains, with the links feeding
later slots at full rate.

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
at which the pair takes the entry. A term that is high more often than needed costs only power, but a missing term loses
data, so the pair gates also take read_valid_next and the egress gate beat_valid_next and any pair_read_valid. The
ingress term includes the link reset status, so the lanes see the flush. In shift mode test_mode holds every gate open.

The ungated core_clk flops are the enable flops, the synchronizers, the reset chain and the grant capture register. This
puts about 97% of the core_clk flops behind the gates, against the specification's 85%.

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
status of each domain, the register port's request and acknowledge, and the configuration that the handshake qualifies.

Most core_clk loads sit in the east half beside the banks and egress, far from the corner pin. core_clk therefore passes
its mux and a root buffer at the corner and runs east as a trunk on M6 and M7 with double width and spacing, with one tap
for each regional gate. Branches to nearer gates take delay ahead of the gate, so that every region reaches the same
latency. The budget at SS is 170 ps of trunk to the farthest gate, 45 ps through the gate and 115 ps of local tree, 330 ps
in all. With the 5% late derate that is 346.5 ps, under the 350 ps limit. The clock buffers and gates are LVT, and each
region's local tree is budgeted from its sink count. The egress region (about 3,300 flops with the tag FIFOs, along the
whole east edge) and the ingress band get an M7 spine of their own. The tree builder gets only the gated nets, so it does
not rebuffer the trunk.

The ungated flops hang on a branch padded to within 40 ps of the leaf latency, so they add no skew. The enable flop then
launches at the leaf latency, 330 ps or 347 ps with the late derate, and the gate captures one period later at its tap
latency, 170 ps or 162 ps with the early derate. With 35 ps of uncertainty that leaves 1176 + 162 - 347 - 35 = 956 ps for
the flop's clock-to-output, the short wire and the gate's setup. The grant and fabric port registers are balanced to the
leaf latency too, to stay within the kit's port-skew window.

link_clk feeds only the link receivers and the FIFOs' write side along the north edge, and its tree is built from the
north centre pin within the same 350 ps and 80 ps.

Resets
------

core_rst_n, link_rst_n and cfg_rst_n are asynchronous at the pins. Each is synchronized by a sync_cell in its own root
clock and applied synchronously, since the kit's scan flops have no asynchronous reset. Two more sync_cells carry the core
reset into link_clk and the link reset into core_clk, and a third carries the core reset to the register port side.

A core reset opens every regional gate through the enable flops' OR term, so every gated flop sees it. The link side sees
it through its synchronizer, drops its pointers and discards flits in whole updates. When the reset ends it returns every
credit that the sender lacks, the limit minus the credits outstanding, which covers the entries dropped with the pointers
and those freed but not yet credited. A link reset clears the link side and flushes the lanes, and credits start again
only once both FIFO pointers are back at zero on both sides. The minimum lengths follow from these crossings and are given
once in Interface (Resets).

Scan
----

The design has full scan with eight chains: scan_in[5:0] to scan_out[5:0] on core_clk flops, chain 6 on link_clk and chain
7 on cfg_clk. No chain crosses a clock domain, so no lockup latch is needed. The kit's scan flops (SDFH) have only an
inverting output, so each chain inverts at every stage, and the shift simulation accounts for that. No chain ends on a
synchronizer's first stage. Each first stage feeds the scan input of its own second stage, so its output net gains no
load and never runs to a pin. The flops are swapped and stitched by the project's own odb script, because scan_replace
fails on ASAP7, and the script balances the six core chains to within one flop.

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

The core area is (placed cells + macros) / 0.52. The placed cells include the scan flops, the macro and shift hold buffers,
the clock tree and the taps, which the first synthesis does not have. For about 7,500 um2 of synthesized cells we expect
about 9,300 um2 placed, so the core is (9,300 + 8,520) / 0.52 = 34,300 um2, or 178 by 193 um at an aspect of 1.08. A core
sized from the synthesized cells alone, (7,500 + 8,520) / 0.52 = 30,800 um2, would place at 55% to 61%. The outline is
derived again after the first placement with scan flops.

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

The value pairs fill the east half in a two-by-two grid. Pair r holds banks 2r and 2r + 1, which face each other across a
channel holding the pair's write queues and its address and read registers, with the left bank mirrored (MY) so that both
pin edges face the channel. The release region sits west of the pairs, so the pick's read addresses and the occupancy
updates stay short, and the crossbar runs from the lanes south-east into the pair channels. The four calendar banks form a
two-by-two block in the south-west beside the release region, in two columns facing across a channel. A single column would
take 4 x 42 = 168 um of the 193 um west edge and leave no room for FIFO0 and the register port. The FIFOs stand along the
north edge, with the link-side logic between them and the pins. Macros sit flush with the core edge or at least 10 um from
each other and the edge, because short rows beside a macro get no taps.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Edge
     - Pins
     - Count
   * - north
     - link 0 (west) to link 3, link_clk and link_rst_n in the centre
     - 4 x 66 + 2 = 266
   * - east
     - fabric port 0 in the north half, port 1 in the south half
     - 2 x 75 = 150
   * - south
     - cfg_clk, cfg_rst_n and the register port in the west half, grant in the east half
     - 2 + 83 + 49 = 134
   * - south-west corner
     - core_clk, scan_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out
     - 21

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps and a mesh on M8 and M9, whose M9 straps are the block's supply pins. The M5
straps cross each macro's M4 supply pins. Signals and clocks route on M1 to M7. The block is flat, so the 3% static IR
limit is all its own, measured from the M9 pins, on each rail at the typical corner (21 mV of 0.7 V).

For IR the macros count 3.0 mW per 256x64 bank, 2.0 per 128x64 buffer, 1.8 per 256x32 bank and 1.5 per 64x64 FIFO, which is
8 x 3.0 + 2 x 2.0 + 4 x 1.8 + 4 x 1.5 = 41.2 mW, or 59 mA at 0.7 V. 28 mW of it sits in the east half with the banks and the
staging buffers, so the mesh is checked there first. The cell power comes from the workload run's activity. These IR
figures are estimates, because the macros have only a typical, abstract Liberty model.

Cells and thresholds
--------------------

The budget is about 50,000 placed cells, and SLVT cells may be at most 28% of them, for mask cost. The logic is mapped to
RVT and LVT, and SLVT is used only by the timing repair on the longest paths: the pick loop, the 48-bit time compares and
the mapper's division steps. The clock buffers and gates are LVT. The RTL is pipelined so that placed timing at SS is
within 5% of the period before routing starts. The largest flop groups are the occupancy ring (2,048 bits), the mapper
table (16 x 68 bits), the tag FIFOs (2 x 128 x 9 bits) and the eight bank queues. The release pick also works against the
218 ps read time of the banks, which comes from the typical-only macro model and is therefore an estimate.

The sizing parameter DOMAINS is the number of tracked domains, from 12 to 16, and every unit and macro exists at every legal
value. It is chosen from the cell count at the first synthesis.

The first full synthesis (the RTL of commit 219a29b through the flow's synthesis script) gave 95,871 cells
(12,235 um2 of standard cells) at DOMAINS = 16 and 87,765 cells (11,262 um2) at DOMAINS = 12. Both are well above the
estimate, so DOMAINS is set to 12, the legal value nearest to it. The remaining excess is listed as an open item in the
README, with its cause: the ingress lanes and mapper table (30,200 cells), the release (22,700) and the two egress tag
FIFOs (7,700 each) are each larger than the plan assumed.

Verification
------------

The testbench is written from Interface by another engineer than the RTL's author, and its runs are listed in Design
review. The two Murphi models of the messages and of the release pipeline, and what they leave out, are described in
Protocol models.
