Design review
=============

The architecture plan was reviewed before design work began, case by case,
independently of its authors and with only the requirements and the plan as
input. The cases covered ordinary operation, limits, errors and mode changes,
and the area, pin, timing and power budgets. Cases SR-1 to SR-4 come from a
second review made by reading the plan and the requirements, with nothing
run, and SR-5 from the bench. Cases R3-1 to R3-4 come from reading the
first whole sign-off pass, and FP-1 onwards from a review of the top's
floorplan with rows for the die pins' buffers, made by a reviewer who had no
part in it. Cases GC-1 to GC-4 come from a review of the clock gating plan
of release 1.1, made by the same rule before its RTL. Cases EC-1 to EC-5
come from reading the plan of release 1.2 (spare cells and a metal-only
change of the lane) against the requirements and release 1.1, and SP-1 to
SP-4 and PF-1 to PF-4 from a reviewer who had no part in the specification's
section on spare cells or in the ECO's patch flow and worked cases through
both before the base was built. Cases SG-1 to SG-5 come from reading the
plan of release 2.0 (a 1.6 GHz speed grade on the same layout) once against
the requirements and release 1.2, and SV-1 to SV-6 from a reviewer who had
no part in the plan's section Speed grade and worked its paths, budgets and
credit loop through the timing study's databases and the bench before any
RTL change. The state of a row is set once its test or run exists.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 22 6

   * - case
     - severity
     - failing case
     - fix
     - test or run
     - state
   * - DR-1
     - critical
     - A 16-bit key at a fixed place cannot follow ordinary stacks. In
       Ethernet, VLAN, IPv4 and TCP, any 16-bit key that holds the IPv4
       protocol byte also holds bits of TTL or the checksum, which change
       from packet to packet, so step 3 misses. TCP has no next-protocol
       field at all.
     - Each transition entry, and the tenant entry for the first header,
       gives the next key's bit offset and width (0 to 16). The key is masked
       to its width before hash and compare, and width 0 matches any packet.
     - ``test=traffic``: Ethernet, VLAN, IPv4, TCP and Ethernet, IPv6, UDP,
       VXLAN with random TTL, hop limit, checksum and ports end on the end
       flag, never a miss, with vectors equal to the reference model's.
     - test passes
   * - DR-2
     - critical
     - With the merge over lanes 1 and 2, lane 0's vector bus of 578 nets
       alone exceeds the 560 usable horizontal tracks (M2, M4, M6) of the 12
       um channel, before any narrow net. The merge's middle also carried two
       buses per bit.
     - The buses of lanes 0 and 3 rise through the top regions into the
       merge's west and east edges, and lanes 1 and 2 enter its south edge.
       Arbitration takes two stages, so one bus crosses the merge's middle.
       The channel carries only narrow nets.
     - Run DR-2: global route of the top with the partitions' abstracts at
       their planned outlines and pins, no overflow in the channel, and
       global route of the merge, no overflow.
     - run passes: no edge short of tracks at the top or in the merge, and
       both routed with no violation (runs/dr2-global-route.rst)
   * - DR-3
     - high
     - The header length came only from the entry. IPv4 with IHL 6 was taken
       as 20 bytes, so TCP was read four bytes early and wrong ports left in
       the vector with a good status.
     - Each entry names one of sixteen length rules for the next header, a
       constant or a field of that header scaled and offset. The field is
       taken in L0 and L1 beside the key.
     - ``test=traffic`` with IHL 5 to 15 and IPv6 with a hop-by-hop header.
       Run DR-3: placed timing of the L0 to L4 loop at the slow corner,
       closing in five cycles.
     - test passes; the loop meets setup in the lane's whole sign-off run
       at every corner (+3.8 ps at SS, runs/signoff-first-pass.rst)
   * - DR-4
     - high
     - The extract instruction did not fit its 128-bit word. Offset (9 bits),
       container (4) and width (5) take 18 bits an extractor, 144 bits at 8
       extractors and 180 at 10.
     - A 4-bit first container, with extractor *j* writing container first +
       *j*, and 12 bits an extractor (9-bit offset, 3-bit code into a table
       of eight widths, code 0 unused), 4 + 12 x 10 = 124 bits at 10.
     - Elaboration check of the word at ``EXTRACTORS`` 2, 8 and 10.
       ``test=errors`` with every width code at offsets 0 and 511 minus the
       width. Run DR-8: synthesis at 8 and 10.
     - test passes; synthesized at 2, 8 and 10 (runs/first-synthesis.rst)
   * - DR-5
     - high
     - The AXI4-Lite clock had no phase at the boundary. An internal divider
       started when the reset synchronizer released, on one of two ``clk``
       cycles, so after about half of all resets it ran opposite to the
       master's clock and no transfer had time, while static timing passed.
       In shift the divider's flops carried scan data.
     - The chip's clock controller gives the divided clock's phase on
       ``axi_phase``, the gate passes only the master's edges (see SR-1), and
       its test enable is ``test_mode``.
     - ``test=reset`` with the master on the phase that ``axi_phase`` gives,
       reset released in both ``clk`` phases and an access in the first
       ``axi_clk`` cycle after each reset. Run DR-5: sign-off timing of the
       AXI4-Lite ports against ``axi_clk``, and the scan shift simulation
       with the phase register preloaded at random.
     - run passes: the top's whole sign-off run meets setup and hold on
       every ``axi_clk`` path in func and mbist at every corner, and the
       shift simulation of the top's final netlist passes from a random
       start state (runs/signoff-first-pass.rst)
   * - DR-6
     - high
     - Keys and fields were read past the packet's data. With no length on
       the stream, a 60-byte packet took bytes 60 to 127 from the previous
       packet in its slot, possibly another tenant's, and a field past byte
       127 wrapped to byte 0.
     - ``hdr<i>_length`` on the first beat. Bytes at or past the visible
       length read as zero, and a key, length field or extracted field that
       ends past the lesser of the length and 128 bytes ends the parse as
       truncated.
     - ``test=errors``: keys and fields ending at bytes 128 to 163, and a
       60-byte packet after a 128-byte packet of another tenant in the same
       buffer slot and window register, expecting the truncated status and
       zero fields.
     - test passes
   * - DR-7
     - high
     - A packet that ended at its first step sent the previous vector. The
       first-step clear came from the extract instruction, which a miss,
       depth or truncation ending never reads, so the slot's earlier 512
       bits left with the new status.
     - The first step of every packet writes all sixteen containers with a
       full mask whatever its outcome, zero except for fields of a hit inside
       the tenant's slice.
     - ``test=errors``: slot reuse for each first-step ending (miss, depth,
       truncation, slice), expecting zero outside the written fields, with a
       coverage point on slot reuse crossed with the first-step outcome.
     - test passes
   * - DR-8
     - high
     - The lane as first described was far above its planned 65,000 cells.
       Eight full 512-bit rotators (36,864 two-input muxes), 7,168 window
       flops with load muxes and a reset on every register came to 74,000 to
       85,000 cells before hold buffers, about 36,800 um² at 63% against
       about 29,000 planned.
     - Funnel shifters to a 32-bit field, clock-gated window loads, and
       resets on control and valid state only. The outline follows the first
       synthesis.
     - Run DR-8: first synthesis of the lane at ``EXTRACTORS`` 8 and 10,
       compared with the outline table of the specification, and the early
       sign-off check on that netlist.
     - run done (runs/first-synthesis.rst)
   * - DR-9
     - medium-high
     - Configuration writes could tear entries. Tenant, bank and instruction
       entries take two to four words, so a lookup between the words saw a
       mixed entry, and a bank without a write mask needed a
       read-modify-write. Rewriting the credit count with vectors
       outstanding overflowed stage 0.
     - Staging words, with the whole entry committed in one macro write at
       its last word and one step slot a commit. A credit limit register,
       with the merge counting its outstanding vectors itself.
     - ``test=config_live``: writes at full rate with entry words in both
       orders and 1 to 20 cycles apart, against a model that changes entries
       only at the commit, measuring one slot a commit, and a
       ``CREDIT_LIMIT`` write with vectors outstanding where stage 0's model
       never overflows.
     - test passes
   * - DR-10
     - medium
     - Four-way sets with a fixed hash overflow at ordinary loads. With
       random placement only about 40% of tenant graphs fit at 50% to 75%
       load, and software had no way to retry.
     - A 4-bit hash seed in each tenant entry, mixed into the L2 hash.
     - ``test=hash``: the reference model's loader places 64 tenants' graphs
       at 50% load, the bench loads them over AXI4-Lite and every transition
       hits.
     - test passes
   * - DR-11
     - medium-low
     - A register on ``scan_in`` or ``scan_out`` in the top is a shift stage,
       so every chain would leave its partition.
     - ``scan_in``, ``scan_out`` and ``scan_en`` are not registered in the
       top, and ``scan_en`` has a buffer tree.
     - Run DR-11: shift simulation through every chain, and the floorplan
       and scan check that every chain's flops lie in one partition.
     - run passes: ``make scan-shift`` shifts every chain of the three final
       netlists (16, 8 and 8 chains), and the floorplan check of the routed
       layouts finds every chain inside its level, the partitions' chains on
       the top's scan ports alone; the top's ``scan_en`` tree has 147
       buffers (runs/signoff-first-pass.rst)
   * - SR-1
     - high
     - Registering ``axi_phase`` delays the gate's enable by one ``clk``
       cycle. Used directly, it makes ``axi_clk`` rise on the ``clk`` edges
       opposite to the master's. Static timing cannot see this, and a bench
       that clocks its master from the parser's own ``axi_clk`` passes.
     - The gate's enable is the registered phase inverted, which equals
       ``axi_phase`` because the phase alternates in every ``clk`` cycle. The
       bench clocks its master from its own divider of ``clk`` and asserts
       that the parser's AXI4-Lite outputs change only on the master's edges.
     - Bench assertion in every run, with ``test=reset`` releasing reset in
       both phases.
     - test passes
   * - SR-2
     - high
     - A parser reset in mid-traffic loses the credit count and the packet
       boundary. Stage 0 keeps its vectors and credits across the parser's
       reset and returns credits the parser no longer counts, and the
       ingress arbiter can send the second beat of a packet, which the lane
       takes as a first beat.
     - The ingress arbiters and stage 0's buffer and credit logic must be
       reset together with the parser, with no transfer until all have left
       reset. The parser ignores credits in reset and takes the next beat
       after reset as a first beat.
     - ``test=reset`` with credits outstanding and a reset between two beats.
     - test passes
   * - SR-3
     - high
     - After a region is reassigned, packets in flight can walk another
       tenant's graph. A packet keeps the tenant context that it fetched, so
       if the released transition rows are rewritten while such packets are
       in flight, they can hit the new tenant's entries and leave with a good
       status.
     - ``STATUS[0]`` (tenant drained) reads 1 once every packet that read its
       tenant entry before the last tenant commit has left. Software waits
       for it before rewriting released rows (Interface, section Tenant
       drained).
     - ``test=drain``.
     - test passes
   * - SR-4
     - medium
     - A field that crosses the end of the 64-byte extraction window has no
       defined result. Offset 496 with width 32 covers bits 496 to 527 from
       the header's start, 16 bits past the window's 512.
     - The extractors take fields from the packet's 128 bytes through a
       68-byte header window, so every encodable field, which ends at bit
       542 at most, returns packet data (Interface, section Extraction).
     - ``test=errors``, source offsets 481 to 511 at every width.
     - test passes
   * - SR-5
     - medium
     - The specification (Throughput) promises one one-beat packet every two
       cycles from a lone stream. The lane's loader spends four cycles on
       every packet whatever its beat count, so a lone stream of one-beat
       packets gives 0.25 a cycle.
     - The specification's figure is corrected to one packet every four
       cycles from a lone stream, whatever its length. The plan's loader
       fills a window register in two read cycles and the header buffer
       reads only on odd cycles, so 0.25 follows from the plan. The RTL is
       unchanged, and four saturated streams of four-header packets still
       give 1.000 vectors a cycle.
     - ``test=workload`` fails when a lone stream of one-beat packets gives
       fewer than 99 vectors in a window of 400 cycles (see R3-2).
     - test passes (0.250 a cycle)
   * - R3-1
     - medium
     - The collar rule (in functional mode a collar adds at most one cell
       level on each macro input and none on read data) had no check.
       Measured on the routed netlists, synthesis splits the collar's
       AND-OR into two cells in series on 419 of the lane's 2,050 checked
       macro inputs and on 138 of the merge's 720. In the transition banks,
       for example, ``bank_commit`` passes an AND2 with ``bist_mode`` before
       the OAI21 that feeds each address bit, while the loop's own path from
       key and context to the address has one level.
     - A check of the rule on each level's final netlist in ``func`` mode
       counts, on the worst functional path to each macro input, the cells
       that take a test control and pass a single functional input, and
       allows no cell with a test control on read data. Synthesis keeps
       each memory wrapper's boundary, so that the test select can no longer
       be folded into a select that several macros share; the read enables
       of the lane's vector buffer and the merge's reorder buffer no longer
       carry ``bist_mode`` ahead of their collar (an RTL change for this
       finding); and from global routing on the layout keeps the cell in
       front of each macro input, since the repair there had split the
       collar cell of two bank address bits into an AND2 and an OR2. The
       earlier trial that kept the wrappers' nets is in run collar levels.
     - Run R3-1: ``make collar-check`` on the three final netlists. Before:
       the lane and the merge failed with 419 and 138 inputs at two levels.
       After: every level passes, with one level at most on the lane's
       2,050, the merge's 720 and the top's 78 checked inputs, and no cell
       on any read-data pin. The lane's routed setup slack at SS went from
       +3.7 to +17.3 ps (run collar levels). The check was seen
       failing on spliced netlists and on the first pass's netlists.
     - closed
   * - R3-2
     - low
     - SR-5 had no check. ``test=workload`` printed
       ``short_packets_per_cycle`` and passed at any value, so a change that
       slowed a lone stream of short packets went unseen.
     - The bench holds the rate to the corrected figure, one packet every
       four cycles. A vector that leaves a cycle late at the end of the
       400-cycle window is not counted, so 99 of the window's 100 packet
       times are enough.
     - ``test=workload``. With the figure set to one packet every two cycles
       in a copy of the bench, the run fails with 100 packets counted
       against 199 required.
     - test passes

   * - R3-3
     - low
     - The specification did not say at which stage the 63% utilization
       target holds. The first routed merge stood at 74.9% and the lane at
       68.4%, with no account of what added the merge's 12 points.
     - The target holds at the floorplan, where each partition's core is
       sized from its synthesized cells with scan flops counted and its
       macros. What placement, the trees and repair add on top is reported
       by cell kind in run record utilization after the floorplan.
     - ``make check-floorplan`` on the placed layout; run utilization
     - closed
   * - R3-4
     - low
     - CI took 61 minutes on a clean clone, against a bound of 180.
     - The layout flow and every check run at full size as before; the
       hand-off, the collar check and the top's views were added. The time
       of each trial on a clean clone is recorded with its commit.
     - run two-builds (trial on a clean clone)
     - closed
   * - FP-1
     - high
     - With M9 every 10.8 um the top's VSS dropped 2.003% at the merge's
       middle (14.0 mV, 2% allowed), with the partitions' currents of the
       first whole runs.
     - M9 every 5.4 um over the whole die; the top routes no signal above
       M7.
     - top's whole run (``ir``); run parser IR grid
     - see run
   * - FP-2
     - high
     - ``vec_credit`` into the merge missed setup at SS by 6.2 ps in flat
       timing with the sign-off extraction. The die's input delay counts
       from a top register whose clock runs through the trunk and nine delay
       buffers ahead of the merge's tap, so about 650 ps of insertion takes
       the 5% derate on both sides with no common path.
     - The trunk is balanced to the nearest whole delay buffer by the
       buffers' measured delay, which shortens the delay chains (FP-5). The
       budget's 60 ps for the top's buffer and wire holds (39 ps used).
     - flat timing after the whole runs
     - see run
   * - FP-3
     - medium
     - Both levels padded hold on the same header wires, and the top's ECO
       turned 1,149 port buffers into HB1xp67 delay cells, which the flow's
       own dont-use list bars. From die pin to lane pin the top took up to
       93.6 ps at SS against the 60 ps of its budget.
     - The ECO keeps the flow's dont-use list, and so do the placement
       repair and the floorplan's setup repair from release 1.1 on, whose
       sessions set none of their own (run record "Dont-use cells in the
       final netlists"). Each level still pads what its own timing asks
       for; the top's own run with the lane's views times the whole path
       and meets it.
     - ``make dont-use-check`` in CI, failing on release 1.0's netlists and
       passing on release 1.1's; top's whole run (``slack``), flat timing
     - closed
   * - FP-4
     - medium
     - The 20 ps minimum on registered inputs rests on the far end's clock
       to output, but the lanes' clock groups stood up to 29 ps from the
       merge's, so the lanes' vector words and the lanes' credit reached
       the merge and the lanes 6.2 ps before the receiver's mean clock at
       SS.
     - The 20 ps minimum stays only on inputs that the top launches from
       registers at the partition's pins (configuration, test fabric and
       tenant responses, at least 23.1 ps at FF); the lanes' vector words
       and the credits take 0.
     - partitions' whole runs (``sdc``, ``slack``), flat timing
     - closed
   * - FP-5
     - medium
     - The trunk balance stopped at a spread of 18.4 ps without a message,
       since it took 20 ps a delay buffer and dropped the remainder, while
       the buffers took 23 to 42 ps. Every group ended 23 to 41 ps later
       than needed.
     - Each gap takes the nearest whole number of buffers at their measured
       delay, and a spread over 15 ps is reported. The tree stage reached
       8.6 ps in one round.
     - tree stage log; flat timing's clock figures
     - closed
   * - FP-6
     - low
     - The die leaves 1,749 um² under the 185,000 um² goal, so a 2% growth
       of the lane's cell area (one step of its outline) would break it.
       With the memory wrappers kept in synthesis the lane's cells grew by
       1.0% (9,893 to 9,994 um²), its outline by one step of 0.432 um, and
       the die to 184,266 um², 734 um² under the goal.
     - None. The RTL is frozen, and the outline follows the synthesized
       area, so the goal is checked on every run.
     - ``goals`` in the top's whole run
     - accepted
   * - FP-7
     - low
     - The merge lands 0.138 um above its planned place, so 11 port rows,
       not 12, lie outside its halo. The port buffer's message numbers
       repeated the tap script's.
     - The settings say 11 or 12 rows, and the port buffer script has
       numbers of its own.
     - ``make check-routed`` prints the rows over the merge
     - closed
   * - GC-1
     - high
     - Gating the merge's output flops ``vec_data_n`` and ``vec_meta_n``
       moves their launch clock by a delay that differs between corners.
       The ICGx1 (RVT) takes 60.7 ps at SS and 27.9 ps at FF, the LVT tree
       buffers 41.1 ps and 24.7 ps, against the merge's setup slack of
       +5.3 ps at SS and the flat hold slack of +2.2 ps at FF at the die
       pins.
     - The output flops stay ungated, and their 0.34 mW is given up. The
       lane's vector registers, gated in the first layout, launched 61 ps
       after the lane's mean clock arrival at SS and missed setup at its
       vector pins by 5.3 ps, so they stay ungated as well. The merge's
       other gates moved its port reference and were dropped too
       (specification, section Clock gating).
     - the whole sign-off runs of release 1.1, and flat timing (hold at
       the vector pins +4.9 ps at FF; its setup miss of 1.5 ps is at
       ``vec_credit``, not at the gated registers)
     - closed
   * - GC-2
     - medium
     - Scan links between registers of different gated subtrees took 8,537
       hold buffers in the lane of release 1.0, and the 64 new gates of a
       lane would add about 2,500 more.
     - The layout stitches each strip's chain clock group by clock group.
     - run record "Hold and repair cells": the lane's scan links carry 651
       hold buffers, against 8,537 in release 1.0
     - closed
   * - GC-3
     - low-medium
     - With ``test_mode`` as test enable the new gates are open in capture,
       so no scan pattern can observe the write decode that replaces a
       hold mux.
     - The new gates take ``scan_en``, which equals ``test_mode`` in every
       signed-off mode. The gates of release 1.0 are unchanged.
     - ``make scan-shift`` through all 80 chains of release 1.1, the
       whole sign-off runs in ``func``, ``mbist`` and ``shift``
     - closed
   * - GC-4
     - low
     - The lane's gates of ``rules``, ``stage`` and ``width_table`` had
       ``~rst_n`` from the lane's pin in their enable, with 172.4 ps of
       input delay, a single-cycle path to 20 gate enables.
     - The lane takes a registered copy of the reset (``gate_reset``) for
       its gate enables only. ``rst_n`` is low for at least 16 cycles, so
       the gated registers still take their reset value. No other enable
       comes from an input pin: ``read_meta`` takes the vector buffer's
       read enable, which leaves out ``bist_mode``, and the merge and the
       top take their reset from registers already.
     - the lane's whole sign-off run of release 1.1 (setup and hold in
       every mode and corner) and the bench's reset runs (``test=reset``)
     - closed
   * - EC-1
     - high
     - Spare flip-flops fail the routed floorplan check's scan count. Once
       chains are stitched, every sequential cell without a scan input in a
       chain counts as a plain flop, so a base with one spare flop a group
       fails at every level.
     - Spares carry the prefix ``spare_``, and the project's checks take
       them as a class of their own: scan count, chain lists, shift
       simulation, cell and power classes, dont-use check, equivalence of
       the final netlists and the size figure.
     - ``make check-routed`` on the base of release 1.2, spare flops counted
       apart at every level; a lane copy with one functional flop's scan input
       cut fails (568 flops outside a chain)
     - closed
   * - EC-2
     - high
     - ``test=errors`` asks for status *depth* from a tenant whose depth
       limit is 0. Under the new rule that four-header packet ends with
       *done*, so the patched bench fails wherever the error test runs.
       Under the new rule no packet ends with *depth* at its first step,
       so DR-7's first-step depth case becomes a *done* case.
     - The patch changes that case to ask for *done* and adds a tenant with
       limit 1 (tenant 14) for the earliest depth ending, at step 2. The run
       record lists each test that the patch changed.
     - ``test=errors`` and ``test=depth0`` pass on the patched copy (2,902 and
       384 vectors); with the bench's patch alone on the base both fail
       (runs/release-1.2.rst)
     - closed
   * - EC-3
     - high
     - A fresh synthesis of the patched compare cannot be mapped gate for
       gate onto spares. Only 21,045 of the patched lane's 49,319 cells keep
       both their name and their master, and synthesis is free to use gates
       that no spare group holds.
     - The patch is computed against the base netlist at
       ``u_loop.depth_error1``'s D input (new = old AND (depth != 0 OR step
       > 16)), mapped onto 5 NAND2, 5 NOR2 and one inverter of the spares,
       and proved by the sign-off command's equivalence check against the
       patched RTL's synthesis.
     - the lane's ECO configuration with ``--record``: equiv and frozen pass;
       ``make equiv-final-parser_lane_eco`` passes, and fails on a copy whose
       first patch gate reads a step bit
     - closed
   * - EC-4
     - medium
     - A frozen table at the top would compare the top's layout with
       itself, and the SHA-256 guard covered only the lane.
     - The top's configuration with the patched lane has no frozen table.
       The guard holds each level's rebuilt final DEF to the SHA-256 of its
       base.
     - the guard stopped a lane rebuilt with 2 ps more ECO hold margin ("differs
       from its base"), and passed the CI trial's clean rebuild
     - closed
   * - EC-5
     - medium
     - A CI bound of 70 minutes gave away release 1.1's 58.
     - CI stays within release 1.1's time. The four function configurations
       run at once, the lane's ECO runs beside the top's layout, and each
       step's time is recorded.
     - CI's own run of commit ``a0590eb``, 3,075 s, and a trial on a clean
       clone of it on an idle machine, 2,913 s with each step's time
       (runs/release-1.2.rst, section CI)
     - closed
   * - SP-1
     - high
     - The top could not hold whole groups both within 2% of its cells and
       within 30 um of each cell. Its 1,680 um² of cells lie along 600 um of
       port rows and the band, so a count from the area gave 8 groups and
       cells 70 um from one, while the 68 whole groups that reach every cell
       took 6.85% of that area.
     - Two whole groups at the top's widest free rows, and groups of 2 INV,
       2 NAND2, 2 NOR2, a buffer and a tie cell on a grid that narrows until
       every free row lies within 28 um.
     - ``make spare-report`` on the routed top: 1.78% of its cells, every cell
       within 26.4 um of a group
     - closed
   * - SP-2
     - medium
     - ``dont_touch`` does not keep a cell in place. A detailed placement
       moved a ``dont_touch`` cell of release 1.1's lane by 0.27 um, and
       35.6% of the lane's cells move between scan stitch and the final
       database.
     - The spares are fixed (placement status ``FIRM``) once placed.
     - ``make spare-report SPARE_SINCE=3_3_place_gp``: every spare's master,
       place and connections as at global placement, at every level
     - closed
   * - SP-3
     - low
     - The ECO's first step took ``dont_touch`` off every buffer that had
       it, the spare buffers among them, ahead of its repairs.
     - That step passes spares by.
     - ``make spare-report SPARE_SINCE=3_3_place_gp`` on the final databases
     - closed
   * - SP-4
     - low
     - The shift simulation's bench counts a flop whose scan input is its
       own D net as unstitched. A spare flop has both on its tie net, so
       every build printed a count that would hide a real one.
     - The bench counts spare flops apart.
     - ``make scan-shift`` on the base of release 1.2: 87, 32 and 2 spare
       flops counted apart, none as unstitched, all 80 chains shifting
     - closed
   * - PF-1
     - medium
     - Flat timing, the target checks and the collar rule read only the
       base's runs, so the path through the patch was never timed flat.
     - ``make signoff`` and CI run flat timing, the target checks and the
       collar rule again with the patched lane's netlist, parasitics and
       reports.
     - ``make flat-timing-eco``, ``make targets-check-eco``, ``make
       collar-check-eco`` in ``make signoff``; ``ci-flat-timing-eco`` in CI
     - closed
   * - PF-2
     - medium
     - Nothing proved the ECO lane's final netlist, and the strip of the
       final netlists' proof refused any spare that drives the logic, so
       that proof could not run.
     - The strip keeps a used spare and every spare feeding it, and takes
       off only the unused ones. The ECO lane's final netlist is proved
       against the patched RTL in CI.
     - ``make equiv-final-parser_lane_eco``: 11 used spares kept, 1,555 unused
       taken off, equivalent; a test copy with one spare NAND2 on
       ``depth_error1`` keeps that gate and its tie cell
     - closed
   * - PF-3
     - medium
     - The ECO's steps, run one after another, would add about 14 minutes
       to CI.
     - See EC-5. The ECO's layout runs beside the top's, and its sign-off
       checks beside the others, two at a time.
     - See EC-5. ``ci-layout``, which holds the lane's ECO beside the top's
       layout, took 416 s in the trial.
     - closed
   * - PF-4
     - medium
     - The ECO's layout rule removed its whole folder, the patched
       synthesis that the sign-off configuration proves against included.
     - It removes only the layout's folders.
     - ``make synth-parser_lane_eco eco-parser_lane`` in the release clone,
       then the lane ECO configuration's equivalence check
     - closed
   * - SG-1
     - high
     - A top configuration that names no partition run reads whichever run
       of the same GDS finished last, so the 1.45 GHz top could take the
       1.6 GHz partitions' power (about 10% more, past the top's 2% drop)
       and the 1.6 GHz top could be judged on 1.45 GHz partitions.
     - Each top configuration names its own clock's partition runs
       (``report`` on each partition's macro entry), and flat timing and
       the target checks of each clock read the same folders.
     - signoff/parser.toml and signoff/parser_1g6.toml; the whole runs of
       both tops on the layout of ``1909ef3``, each reading its own clock's
       partition runs: the top at 689.6 ps passed ``levels`` on the lane's
       and the merge's 689.6 ps runs, and the top at 625 ps read the
       625 ps runs, open there as the merge's 625 ps run is
       (runs/release-2.0.rst, section Flat timing and the levels' views)
     - closed
   * - SG-2
     - high
     - Release 1.2's ECO machinery breaks CI once its patches are in rtl/
       and tb/: the copy stops when a patch no longer applies, and the
       lane's ECO stops at the SHA-256 guard once the lane's layout changes.
     - One landing copies the locked bench, applies the RTL patch, adds
       ``test=depth0`` to every level's bench runs and takes the ECO's
       configurations, patches, guard and steps out of CI and
       ``make signoff``.
     - CI on that landing; before it, a trial of ``.ci/run`` on a clean
       clone of commit ``91513ff`` passed all 23 steps
       (runs/release-2.0.rst, section CI)
     - closed
   * - SG-3
     - high
     - Repairing the top's IR drop on M9 would move the chip's supply
       landing, since the M9 straps are the top's supply pins.
     - M9 stays as release 1.2 has it and is compared with it, with the
       signal pins and the outline; the margin comes from M8, the M7
       straps, via arrays, the partitions' grids or the placement of the
       current.
     - ``make die-pins-check`` (3,000 pins, 221 straps, 221 M9 wires; a pin
       moved one track, a wider outline and a narrower strap each fail it;
       it failed in a CI trial of ``11eceb7``, where the narrower merge
       moved the vector pins, and the top has placed every die pin from the
       list since ``ac9c566``);
       the IR figures per level and summed at both clocks on the layout of
       ``1909ef3``: the top's ``VDD`` drop 1.946% at 689.6 ps and 2.146% at
       625 ps (listed), the top and a lane together 2.703% and 2.982%
       against 3% (runs/release-2.0.rst)
     - open
   * - SG-4
     - medium
     - The 1.6 GHz timing checks cost about as much as the runs they
       replace, so three more configurations take CI to an estimated
       3,800 s.
     - The 1.6 GHz configurations run only the checks that depend on the
       clock (slack, constrained, sdc) beside the others; release 1.2's ECO
       steps leave CI.
     - a clean-clone trial of commit ``91513ff`` on an idle machine,
       3,422 s against 3,497 s, each step's time in runs/release-2.0.rst,
       section CI
     - closed
   * - SG-5
     - high
     - Hold at FF is shared by both clocks, and the credit return has no
       room on either side: at 625 ps the merge's ``vec_credit`` path reads
       -49.4 ps of setup and -9.4 ps of hold after routing, and -16.7 ps of
       setup and hold together with its pin at the die's share.
     - The timing study records hold at FF and both margins per port
       class; the plan registers ``vec_credit`` in the top beside its die
       pin (Specification, section Speed grade), and the last setup repair
       keeps hold above its margin.
     - runs/speed-grade.rst (the study's table of setup and hold by class);
       runs/credit-window.rst: nine trials on layouts built at 625 ps, none
       of which kept ``vec_credit`` at 689.6 ps in the merge's own run, the
       top's own run and flat timing at once; the window at the die pin
       reads -19.5 ps in flat timing at 689.6 ps with the register in the
       top, of which 138 ps go to the two clocks; the whole runs' hold at FF
       at both clocks on the layout built at 689.6 ps (runs/release-2.0.rst);
       on the layout of ``1909ef3`` (runs/release-2.0.rst, section Flat
       timing and the levels' views) flat timing on the whole runs'
       netlists and extraction reads ``vec_credit`` at +9.0 ps of setup at
       689.6 ps with +5.5 ps of hold at FF across the hierarchy, the
       merge's own run +10.5 ps and the top's +21.7 ps; at 625 ps the merge
       reads ``vec_credit`` at -12.0 ps (listed)
     - open
   * - SV-1
     - high
     - The plan's register on ``vec_credit`` in the top moves the capture
       but not the window, which the top's clock insertion sets at the die
       pin: probed on the study's routed top beside the pin, it read
       +37.9 ps of setup at SS and -27.2 ps of hold at FF, and the hold
       buffers cost about 1.8 ps of setup a picosecond, leaving about
       -11 ps.
     - No register in the top. The merge keeps its pin register, with the
       die's share, a leaf that keeps step with the reference and SLVT;
       the credit is listed with its figures if the window stays shut.
     - runs/credit-window.rst, trial 9: the pin register moved into the
       top without a further cycle read -5.3 ps of setup at SS and
       -14.1 ps of hold at FF in flat timing at 689.6 ps, behind five hold
       buffers, as the finding foresaw; the merge's own register with an
       RVT clock chain (trials 2 to 5) moved the miss between the timing
       contexts. The window stays shut at 625 ps and is listed.
     - open
   * - SV-2
     - high
     - The freeze criterion (placed timing within about 5%) was met by the
       study's placement already (+14.4, -5.4 and +8.3 ps), while the
       misses appear only after the tree (the lane's L1 +23.4 ps placed,
       -14.1 ps after global route).
     - The freeze is judged on a routed build at 625 ps with the new
       budgets and flow fixes, each class inside a level within 31 ps in
       sign-off's slack check.
     - the routed build at 625 ps on a branch and sign-off's slack check
       of each level at both periods (runs/layout-625.rst, run 2): no class
       inside a level misses 625 ps
     - closed
   * - SV-3
     - medium
     - Outputs whose budget is already a share had no decision, and
       ``cfg_outstanding`` (-20.7 ps at 625 ps) would read about -4.6 ps at
       689.6 ps on the 625 ps layout, where release 1.2 read +14.3 ps.
     - Every output's port buffer is sized after the tree and output
       registers go to early leaves; a copy of the count register for its
       port if it still misses.
     - the merge's slack at both periods on the branch's 625 ps layout:
       its outputs read +28.4 ps or more at 625 ps and +44.5 ps or more at
       689.6 ps (runs/layout-625.rst)
     - closed
   * - SV-4
     - medium
     - The credit limit that full rate needs was stated nowhere, and a
       longer credit loop would raise it: with stage 0 returning a credit
       in the next cycle, ``test=workload`` on copies of the bench gave
       0.800 vectors a cycle at a limit of 4, 1.000 at 5, and 0.834 at 5
       with the extra register.
     - No extra register. Interface, section Vector out, gives the limit
       of 5 and one more for each further cycle of stage 0's return.
     - the review's runs of ``test=workload`` at limits 4, 5 and 6 on the
       RTL of commit ``4340886``
     - closed
   * - SV-5
     - low
     - The fix for ``vec_data[138]`` takes away the only hold repair of a
       scan link that the flow reads at +1.5 ps before the ECO, under its
       10 ps margin.
     - Where the hold step refuses a swap, it pads the scan-only branch,
       which costs no functional setup.
     - the routed build at 625 ps (not yet run)
     - open
   * - SV-6
     - low
     - The partition budgets' section on margins at 1.6 GHz still said no
       layout had been timed at 625 ps, and its estimates disagreed with
       the study (paths inside the lane -48.5 against -5.1 ps).
     - The section gives the study's figures at the share and the probe of
       the top's register.
     - Partition budgets, section 1.6 GHz speed grade
     - closed

Test weaknesses
---------------

The state column refers to the bench runs on the RTL. The mutant runs of all
three levels pass their bars. The lane catches 28 of 30 drawn mutants and 19
of 20 in control logic, the merge 28 of 30 and 18 of 20, and the top 28 of 30
and 19 of 20. The survivors below change nothing at the parser's ports, or
only what the Interface manual leaves free, under any stimulus that the
ports allow.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - level
     - survivor
     - reason
   * - lane
     - The MBIST address is taken into ``macro_addr`` of ``u_header_high``
       in functional mode (``mem_1rw_64x256``, ``op_addr & {6{bist_mode}}``
       stuck at 1).
     - The controller holds its address at zero outside a march, and a
       march runs only in MBIST mode, so the extra term is always zero in
       functional mode. Only a lane driven on its own pins could show it.
   * - lane
     - The chip enable of the extract-instruction macro is held high
       (``mem_1rw_256x128``, ``macro_ce`` stuck at 1).
     - The extra reads only change read data that no step uses, and the
       macro model cannot tell a read from an idle cycle. Shift is the one
       mode in which the specification requires the enables low, and a check
       there would have to reach inside the design, which the bench may not
       do.
   * - merge, top
     - A read enable of a 1R1W macro is passed in MBIST and test mode
       (``mem_1r1w_128x64`` of ``u_reorder8`` and ``mem_1r1w_64x64`` of lane
       3's ``u_vector0``, ``re & functional`` with ``functional`` stuck at
       1).
     - The release logic and the lane's readout never read in MBIST mode,
       so the term is zero there. In shift the case is that of the
       extract-instruction macro above.
   * - top
     - A read enable of a vector-buffer macro is held high (lane 1's
       ``u_vector7``, ``re`` stuck at 1 in ``lane_output``).
     - The extra reads change only the lane's ``vec_data`` in cycles where
       its ``vec_valid`` is low, and the merge takes a lane's words only
       with its valid, so nothing changes at the parser's ports. Before the
       read enables left ``bist_mode`` out, the same line was not drawn.
   * - lane, top
     - The vector slots never run out (``lane_output``, ``&busy`` stuck at
       0 or one of its busy bits stuck at 0).
     - The mutant shows only when all eight slots are in use. A lane starts
       at most one packet every four cycles, and the merge takes a vector of
       each lane at least every fourth cycle, so the heaviest traffic of the
       bench holds at most seven.
   * - merge
     - A round robin is fixed on one side, in the first stage of
       ``u_west`` or ``u_east`` (``merge_half``, ``second_last``) or in the
       second stage, on the west half (``merge_order``, ``east_last``).
     - The order between streams is free. A lane delivers at most two
       vectors every four cycles, so the favoured side never holds a stage
       long enough to starve the other, and only the choice between two
       waiting vectors changes.
   * - top
     - Window register 7 of lane 2 is busy from reset (``lane_loader``,
       reset value of ``busy``).
     - Seven windows still cover the five contexts and the next loads, so
       only the cost of a commit grows. With this change the run of commits
       at full rate in ``test=config_live`` costs lane 2 1.19 step slots a
       commit against 1.09 without it, inside the bound of 1.2.

``test=workload`` holds a lone stream of one-beat packets to the
specification's one packet every four cycles (``short_packets_per_cycle``,
0.250), so a mutant that slows it is caught there.

Macro faults are stuck-at-one bits. The MBIST fault run plants one in one
macro, and the second march of ``test=mbist`` raises ``test_mode`` during
its second element, which makes every macro fail at once and so exercises
the compare and fail bit of every collar. A fault that reads zero is not
modelled. The bench does not check ``scan_out``.
