Specification
=============

Zwickau-PRS is the ingress programmable parser of one pipe of the switch ASIC.
It takes the first 128 bytes of each packet from four header streams, walks
the parse graph of the packet's tenant over them and sends one 512-bit header
vector with 64 bits of metadata per packet to match-action stage 0. It is
built in ASAP7 at 1.45 GHz as three levels: the top ``parser``, the lane
``parser_lane``, hardened once and placed four times as ``u_lane0`` to
``u_lane3``, and the merge ``parser_merge``, placed once as ``u_merge``. The
design holds about 320,000 placed cells and 70 SRAM macros. Its ports,
registers, formats and the outcome of every parse are given in the Interface
manual. This specification gives the structure behind them, with its sizes
and margins.

Data flow
---------

Stream *i* feeds lane *i* and no other, because each lane sits directly above
its own stream's pins on the south edge. A crossbar from every stream to every
lane would need more than 2,000 nets across the die's width, which the
channel between the lanes and the north band cannot carry (see Floorplan). A
single stream therefore peaks at one four-header packet every four cycles,
and the four streams together at one packet a cycle.

A packet arrives as one or two beats. The lane writes the beats into its
header buffer and asks the top for the packet's tenant entry. The top's
dispatch logic reads the tenant table, gives the packet the next sequence
number of its port and admits it only while that port has a free reorder
entry. The lane then copies the packet into a window register and parses it
in up to sixteen steps, one header a step, writing the extracted fields into
a vector slot. Finished vectors leave the lane in the order in which they
finish, which is not the arrival order when packets have different numbers
of headers. The merge puts each port's vectors back into sequence order and
sends one vector a cycle to stage 0 while it holds credits.

Register writes arrive on AXI4-Lite in the top. The top keeps its own
registers and the tenant table, and broadcasts every other write to the lanes
and the merge on the configuration bus (``cfg_*``).

Top
---

The top holds the tenant table, dispatch, the AXI4-Lite slave, the staging
words, the MBIST controller, the clock gate of ``axi_clk`` and the reset
synchronizer. Its logic lies in the west region of the north band, and the
east region holds repeaters and decoupling capacitors.

Tenant table
~~~~~~~~~~~~

The tenant table is one 64x64 1R1W macro (instance ``u_tenant_table``), one
word a tenant in the format of Interface, section Tenant entry. The read
port serves dispatch and the write port serves commits. The macro returns the
old word when a read meets a write to the same address, so the top compares
the tenant of a lookup with that of a commit in the same cycle and forwards
the committed entry. This gives the outcome that Interface, section Meeting
requests, requires.

Dispatch and admission
~~~~~~~~~~~~~~~~~~~~~~

Each lane has at most four tenant requests outstanding. Dispatch grants one
request a cycle, round robin over the lanes with a pending request, reads the
tenant entry and returns it with the packet's sequence number. Sequence
numbers count per port from zero after reset, modulo 32, and responses to a
lane come back in request order.

Each port owns 32 reorder entries in the merge. Dispatch counts, for each
port, the packets that it has admitted and that have not yet left. A request
of a port with 32 such packets waits, and requests of the other lanes are
served meanwhile. The merge reports each vector that leaves on
``free_valid`` and ``free_port``, and the port's count falls then. The report
reaches dispatch a few cycles after the vector leaves, so the count can only
be too high, never too low.

Tenant drained
~~~~~~~~~~~~~~

A packet keeps the tenant entry that it fetched for its whole parse, and with
it the region base, size and seed of its hash. If software reassigned a
region and rewrote the released transition rows while such packets were in
flight, they could hit the new tenant's entries and leave with a good status.
``STATUS[0]`` guards against this (Interface, section Tenant drained).

At every tenant commit, dispatch records for each port the sequence number of
the last packet admitted before the commit and marks the port pending if that
packet has not left. The mark clears when the merge frees that sequence
number. Each port releases in sequence order, so every earlier packet of the
port has left by then. ``STATUS[0]`` reads 1 while no port is pending. A
lookup in the same cycle as the commit returns the new entry and is not
marked. Because a port never has more than 32 packets admitted, the recorded
sequence number is unique among its packets in flight. ``test=drain``
reassigns a region with packets of the old tenant in flight and checks that
none of them meets the new tenant's rows.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave runs on ``axi_clk`` and registers every AXI4-Lite input and output
in the top's west region. It holds one write and one read at a time and
decodes the map of Interface, section Register map. ``ID``, ``ID_CONFIG``,
``STATUS``, the staging words, ``BIST_CTRL`` and the ``BIST_FAIL`` registers
live in the top. Staging, ``LENGTH_RULE``, ``WIDTH``, ``TRANSITION`` and
``EXTRACT`` writes go to the lanes on the configuration bus, ``CREDIT_LIMIT``
goes to the merge, and ``CREDIT_OUTSTANDING`` is read from the merge's
``cfg_outstanding``. A write is answered once it has entered the
configuration bus, so writes reach every partition in the order of their
responses.

``axi_clk`` is ``clk`` passed by a gate on every second rising edge, so a
path between an ``axi_clk`` register and a ``clk`` register is an ordinary
single-cycle path of ``clk`` and is timed as such.

Staging and commits
~~~~~~~~~~~~~~~~~~~

Every table entry is wider than the 32-bit AXI4-Lite word. The lower words of
an entry go to the staging words, and the write of the last word commits the
whole entry in one macro write. The top keeps the staging words for the
tenant table and for read-back, and each lane keeps its own copy, written
from the configuration bus. The bus has the same register depth to all four
lanes, so a write reaches them on the same cycle.

A tenant commit uses the tenant table's write port and costs no lane any
work. A commit to a transition bank or an extract instruction takes one step
slot in each lane. The lane gives the commit the next slot, and the context
due in that slot steps five cycles later. The bank write takes place in the
slot's L2 cycle and the instruction write in its L4 cycle, which are the
cycles in which the slot would have read them, so a step whose read comes
before the slot sees the old entry and a later one the new. Length rules and
widths are registers in each lane and need no slot.

MBIST controller
~~~~~~~~~~~~~~~~

The controller sits in the top's west region. In MBIST mode it starts after
reset and at every write of 1 to ``BIST_CTRL[0]``, clears the fail bits and
runs March C- over addresses 0 to 255, one operation a cycle, broadcast to all
70 collars on the MBIST fabric (Interface, section MBIST fabric). The fail
bits return on each partition's ``bist_fail`` bus, registered at both ends,
into ``BIST_FAIL0`` to ``BIST_FAIL2``. ``bist_done`` rises once the compare of
the last operation has reached the top, and ``bist_fail`` is the OR of the 70
fail bits. Its duration is derived under Test.

Clock gate and reset synchronizer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``axi_clk`` comes from one clock gate cell (wrapper ``clock_gate``) in the
top's west region, enabled by the registered ``axi_phase`` inverted, with
``test_mode`` as its test enable. ``rst_n`` passes a two-register synchronizer
(wrapper ``sync_2ff``) next to its pin, a holding register and one
distribution register for each partition and for the top. Both are
described under Clocks, resets and modes.

Lane
----

A lane takes one stream, parses its packets in five interleaved contexts and
sends finished vectors to the merge. Its fifteen macros are the header
buffer, four transition banks, the extract instructions and the vector buffer.

Stream skid and header buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane registers the stream at its south pins. ``hdr_ready`` is a register,
so it falls one cycle after the lane runs short of space, and a skid buffer of
two beats takes the beats that arrive meanwhile. Beats after the second of a
packet are accepted and dropped.

The header buffer is two 64x256 single-port macros side by side, bytes 0 to
31 of a beat in ``u_header_low`` and bytes 32 to 63 in ``u_header_high``.
Together they hold 64 words of 512 bits, one beat a word, so 32 packets fit,
each in a slot of two words. Writes take even cycles and reads odd cycles, and
a beat can be read from the cycle after its write. The parse loop never reads
this buffer.

Window registers
~~~~~~~~~~~~~~~~

Each packet is read from the header buffer once, one read a beat, into one
of eight window registers of 1024 bits (the packet's 128 bytes). Eight is the
five contexts plus three. Two spare windows let the next packet of a context
load before the current one ends, and the third absorbs the starts that bunch
up behind the void slot of a commit: with seven, a run of commits at full
rate cost 2.27 cycles a commit in place of one slot. Bytes at or past the packet's visible length *L* are
written as zero when the window is loaded, which clears whatever an earlier
packet left in the same buffer slot. Each half of a window is loaded through
its own clock gate, because ASAP7 flops have no enable and a load mux on 8,192
flops would cost about as many cells again. Window registers have no reset.

Parse loop
~~~~~~~~~~

Five contexts take one step each in turn, so every context steps once every
five cycles and the result of a step feeds the same packet's next step five
cycles later. A context holds the packet's tenant entry, its header offset
*O*, state, key position, length rule, extract instruction index, final flag,
step count, window register and vector slot.

.. list-table::
   :header-rows: 1

   * - stage
     - parse loop
     - beside the loop
   * - L0
     - select the context's window, shift the packet by *O* bytes to a header
       window of 68 bytes, depth check
     - extract instruction of this header arrives
   * - L1
     - shift to the key, masked to its width, and to the length field, checks
       of every field's end against *L*
     - extractors, first half of the funnel shift
   * - L2
     - hash of seed, state and key into the tenant's region, collar mux,
       address of the four banks
     - extractors, second half, width masks
   * - L3
     - bank data, four-way tag compare, matching entry registered
     - fields moved to containers *first* + *j*, slice mask
   * - L4
     - header length from its rule, new offset, state, key position and step
       count written back, end of parse decided
     - vector buffer write, extract instruction of the next header read

The recurrence through key extraction, hash, bank address with its collar
mux, tag compare and offset update is the lane's critical loop, and the
floorplan places the four banks facing the loop registers for it. The order
in which a step's outcomes take precedence is that of Interface, section
Parsing.

Transition banks
~~~~~~~~~~~~~~~~

The four banks are 256x64 single-port macros, one way each, all read at the
index of Interface, section Key and hash. An entry holds its tag (state and
masked key), the next state, the next key's bit offset and width (0 to 16),
the next header's length rule, extract instruction and final flag (Interface,
section Transition entry). A key of width 0 is zero and matches any packet,
which serves headers that have no next-protocol field. The region base and
size confine the index, so tenants do not share entries, and the seed lets
software move a graph whose entries collide in one set.

Length rules
~~~~~~~~~~~~

A header's length comes from one of sixteen rule registers, a constant or a
field of the header scaled and offset (Interface, section Header length). The
field is taken in L0 and L1 beside the key, and the length is added to *O* in
L4. A length of the header itself is what lets IPv4 with options and IPv6
extension headers be followed.

Extractors
~~~~~~~~~~

An extract instruction holds a first container and one 12-bit instruction for
each of the ``EXTRACTORS`` extractors (Interface, section Extraction).
Extractor *j* writes container *first* + *j*, modulo 16, so no two extractors
of a step meet on one container.

Fields come from the packet's 128 bytes, not from a 64-byte window. The L0
shift moves the packet by *O* bytes into a header window of 68 bytes (bits 0
to 543 from the header's start, zero past *L* and past byte 127), and each
extractor is a funnel shifter from that window to a 32-bit field,
right-aligned and zero-filled. An encodable field ends at most at bit 511 +
32 - 1 = 542, so every field returns packet data, including one that crosses
byte 64 of the header. A source offset of 496 with width 32, for example,
returns bits 496 to 527 from the header's start. ``test=errors`` covers
source offsets 481 to 511 at every width.

Checks
~~~~~~

A step beyond the sixteenth, or beyond a depth limit other than 0, ends the
parse with status *depth*. A key, length field or used extractor field that
ends past the data ends it with status *truncated*. A field aimed at a
container outside the tenant's slice is not written and sets the metadata's
slice bit. A miss in all four ways ends it with status *miss*. The precise
conditions and their precedence are those of Interface, section Parsing.

Vector buffer
~~~~~~~~~~~~~

Eight masked 64x64 1R1W macros hold 64 vector slots, macro *m* holding
containers 2\ *m* and 2\ *m* + 1. A context takes a free slot at its packet's
first step. That step writes all sixteen containers with a full mask, whatever
its outcome, with data zero except for fields of a hit inside the tenant's
slice. No separate clear is needed, and no data of an earlier packet in the
slot can leave with a new one. A packet that ends before its first lookup gets
the same zero write. Later steps write their own fields under a mask.

Completion and transfer to the merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A finished packet joins the completion queue with its slot and its 64 bits of
metadata. The read port reads the head's slot no earlier than the cycle after
its last write, and vector and metadata go to the lane's output register at
its north pins, with the port bits of the metadata zero. The slot is free
once it has been read.

The lane holds two credits after reset, sends a vector only while it holds
one, and gets one back on ``vec_credit`` when the merge takes the vector from
its input register. The credit loop is planned at four cycles (lane output
register, merge input register, merge credit register, lane input register),
so two credits let a lane send two vectors every four cycles, twice what it
produces at the target rate.

Merge
-----

The merge restores each port's order and is the only path from the lanes to
stage 0. Its reorder buffer is nine 128x64 1R1W macros side by side, 576 bits
a word.

Arbitration
~~~~~~~~~~~

The merge takes one vector a cycle from the four lanes in two round-robin
stages. Lanes 0 and 1 are arbitrated at the merge's west end and lanes 2 and
3 at its east end, and the second stage chooses between the two winners, so
only one vector bus crosses the merge's middle. A winner that loses the
second stage is held in its register. Each lane gets at least one vector in
four cycles when all four compete, which is its rate at the target load.

Reorder buffer and release
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port owns 32 entries, addressed by port and sequence number, and a valid
bit for each entry is kept in flops. The second stage writes the vector and
its metadata, with the port bits filled in, into the entry. Each cycle the
release logic reads the head of one port whose head entry is valid, round
robin over the ports, while a credit is available. The read vector goes to
the output flops, the entry's valid bit clears and ``free_valid`` reports the
port to dispatch.

Credits
~~~~~~~

The merge counts its own outstanding vectors and compares the count with
``CREDIT_LIMIT``, stage 0's buffer depth, which is 0 after reset. The count
rises at the release decision rather than at ``vec_valid``, so the limit
holds for vectors already in the pipeline. ``vec_credit`` is registered at
the north pin before it is used. The rules seen at the port are in Interface,
section Vector out.

Output flops
~~~~~~~~~~~~

The flops of ``vec_valid``, ``vec_data`` and ``vec_meta`` sit at the merge's
north pins and drive them with no logic after them. Stage 0 takes 450 ps of
the 689.6 ps period, and 20 ps go to setup uncertainty, which leaves 219.6 ps
from the clock pin of these flops to the die's pins.

Memories
--------

Every macro sits behind a wrapper that holds its MBIST collar. The macros'
timing views are typical only and are derated by 10% at the slow and fast
corners, so every timing figure that rests on them is an estimate. The use
at the target rate is derived for one four-header, two-beat packet a cycle
over the four lanes, which is one packet every four cycles in each lane.

.. list-table::
   :header-rows: 1

   * - level
     - use
     - macro (wrapper)
     - size (um)
     - count
     - ports
     - use at the target rate
   * - top
     - tenant table
     - ``fakeregfile_64x64`` (``mem_1r1w_64x64``)
     - 8.36 x 28.0
     - 1
     - 1R1W
     - read port every cycle, one lookup a cycle, and write port at tenant
       commits
   * - lane
     - header buffer
     - ``fakeram7_64x256`` (``mem_1rw_64x256``)
     - 33.25 x 46.8
     - 2 x 4
     - 1RW
     - busy every cycle: two writes and two reads a packet, writes on even
       and reads on odd cycles
   * - lane
     - transition banks
     - ``fakeram_256x64`` (``mem_1rw_256x64``)
     - 16.72 x 42.0
     - 4 x 4
     - 1RW
     - at most one read a cycle, in L2, used three cycles in four with
       four-header packets since the final header takes no lookup, and a
       commit takes one slot
   * - lane
     - extract instructions
     - ``fakeram_256x128`` (``mem_1rw_256x128``)
     - 16.72 x 84.0
     - 1 x 4
     - 1RW
     - one read every cycle, in L4, and a commit takes one slot
   * - lane
     - vector buffer
     - ``fakeregfile_64x64`` (``mem_1r1w_64x64``)
     - 8.36 x 28.0
     - 8 x 4
     - 1R1W, bit mask
     - write port up to one masked write a cycle, with every first step
       writing all eight, and read port one vector every four cycles
   * - merge
     - reorder buffer
     - ``fakeregfile_128x64`` (``mem_1r1w_128x64``)
     - 8.36 x 33.6
     - 9
     - 1R1W
     - one write and one read every cycle

This gives 1 + 8 + 16 + 4 + 32 + 9 = 70 macros. The header buffer and the
extract instructions have no spare cycle at the target rate, and a
commit to the extract instructions is paid for with the step slot that it
takes.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used in
   * - ``clk``
     - port on the west edge
     - 689.6 ps
     - every level
   * - ``axi_clk``
     - clock gate in the top, generated from ``clk`` (edges 1, 2 and 5)
     - 1379.2 ps
     - AXI4-Lite slave in the top

The chip's clock controller divides ``clk`` by two for the AXI4-Lite fabric
and sends the divided clock's phase on ``axi_phase``, high in each ``clk``
cycle that ends on a rising edge of the master's clock. The top registers
``axi_phase`` next to the gate, so the enable reaches the gate from a flop
and not from the pin. The register delays the phase by one ``clk`` cycle.
If the registered phase enabled the gate directly, the gate would pass the
edges opposite to the master's. ``axi_phase`` alternates in every cycle, so
the registered phase inverted equals the phase itself, and the gate's enable
is this inverted value. ``axi_clk`` then rises on the master's edges after any
reset. Static timing cannot tell the two edge sets apart, since the generated
clock is defined by its edges relative to ``clk``. The testbench therefore
clocks its AXI4-Lite master from its own divider of ``clk``, drives
``axi_phase`` from that divider and asserts that the parser's AXI4-Lite
outputs change only after the master's rising edges. A bench clocked from the
parser's own ``axi_clk`` would pass with the wrong edges.

In shift (``test_mode`` 1) the gate's test enable holds it open, so
``axi_clk`` equals ``clk`` and the phase register carries scan data without
effect. Setup uncertainty is 20 ps and hold uncertainty 8 ps on both clocks
in every mode.

Reset
~~~~~

The parser has one clock domain and one reset. ``rst_n`` is asynchronous at
the top's pin. It is synchronized in two registers and held in a third,
which feeds a distribution register for each partition, placed next to that
partition's reset pin. The partition does not register its reset again, and
its reset fanout has 75% of the period (Partition budgets). The top's own
logic takes its reset from a distribution register of its own, so every level
enters and leaves reset on the same cycle, four ``clk`` edges after ``rst_n``
changes, or five when the change falls close to an edge.
Control and valid registers have a synchronous reset, because ASAP7's scan
flops have no asynchronous one. Datapath registers, window registers and
macro contents have no reset.

The delay of the synchronizer and distribution applies to both edges of the
reset, so it shifts the internal reset without shortening it. Within the
internal reset the parser needs the following.

.. list-table::
   :header-rows: 1

   * - item
     - ``clk`` cycles
   * - one reset edge for every register on ``clk``
     - 1
   * - ``axi_phase`` register sampled and the gate's latch settled
     - 1
   * - one rising edge of ``axi_clk`` for the registers of the AXI4-Lite
       slave
     - 2
   * - needed
     - 4
   * - minimum length of ``rst_n`` low, eight ``axi_clk`` cycles
     - 16

The specified minimum of 16 cycles is four times what the parser needs.
``axi_phase`` must keep alternating during reset, since the registers of the
AXI4-Lite slave are only reset on ``axi_clk`` edges. The port behaviour during
and after reset, including the first cycles in which transfers are accepted,
is given in Interface, section Clock and reset.

Reset in traffic
~~~~~~~~~~~~~~~~

A reset clears every context, the skid, the header buffer's and vector
buffer's slot state, the completion queue, the merge's valid bits, credit
counts and sequence numbers. Packets in flight are lost without a vector. The
tenant table, the transition banks and the extract instructions keep their
contents. ``CREDIT_LIMIT``, the length rules, the widths and the staging
words return to zero, so software must write them again before traffic. With
``CREDIT_LIMIT`` at zero the parser sends no vector, and a stream stalls once
its 32 reorder entries are taken and its lane's buffers are full.

The parser keeps no packet boundary or credit count across its own reset, so
its neighbours must not keep theirs either. The following rules apply to
integration.

* The ingress arbiters that drive the header streams, and the vector buffer
  and credit logic of match-action stage 0, must be reset together with the
  parser. None of them may transfer before all have left reset. A reset
  between the two beats of a packet otherwise leaves the arbiter sending a
  second beat, which the lane takes as a first beat, and stage 0 otherwise
  returns credits for vectors that the parser no longer counts.
* The parser ignores ``vec_credit`` while in reset and treats the next beat on
  each stream after reset as the first beat of a packet.
* The AXI4-Lite master must hold no transaction to the parser across its
  reset, or must be reset with it, because a pending response is not given.

``test=reset`` covers these rules with credits outstanding and a reset
between two beats. It applies resets of the minimum length from a random
start state, released in both phases of ``axi_phase``, in each cycle of a
register access, and offers a transfer on every port from the first cycle
after reset.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk`` period
     - case analysis
   * - ``func``
     - 689.6 ps
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0
   * - ``mbist``
     - 689.6 ps
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 1
   * - ``shift``
     - 10 ns
     - ``test_mode`` 1, ``scan_en`` 1, ``bist_mode`` 0

``bist_mode`` is static and changes only in reset. In ``mbist`` the header
streams and the vector port are idle and the AXI4-Lite slave works, so
``axi_clk`` is timed in both ``func`` and ``mbist``.

Clock gating
~~~~~~~~~~~~

Registers that hold configuration, queue entries or the last transfer of a
port change in few cycles, yet most of them were clocked on every edge in
release 1.0. ASAP7's flops have no enable, so such a register also carries a
hold mux on every bit. In the lane's whole sign-off run of release 1.0
(commit ``619ea37``, ``test=workload`` activity, TT) the lane's standard
cells take 37.9 mW, of which its 17,083 registers take 19.6 mW, its clock
tree 6.9 mW and its 18 clock gates 0.01 mW. An ungated register with almost
no data activity (``u_context.entries``, ``u_config.rules``) takes about
1.73 uW there, a register behind a mostly closed gate
(``u_window.pool``) about 0.22 uW and a busy pipeline register 2.7 to
3.0 uW. Release 1.1 therefore clocks the groups below through the
``clock_gate`` wrapper, as the window registers, the skid, the merge's pin
slots and arbitration outputs, ``CREDIT_LIMIT`` and ``axi_clk`` already are.

Every gate follows these rules.

* The enable is the register's own write, push or valid condition, built
  from registers with little logic after them. It must be high in every
  cycle in which the register's next value can differ from its current
  value. An enable that is high in more cycles is allowed, and is used
  where the exact condition would come late in the cycle.
* A group is either *held* or *sampled*. A held group is assigned only under
  a condition (an ``if`` without ``else``), and the enable is that
  condition, so the next value equals the current value whenever the enable
  is low and the gated register follows the same sequence as before. A
  sampled group is loaded from a bus on every edge, and every reader uses it
  only in the cycle after the bus's valid was high. Its enable is that
  valid, so the group then holds the last transfer. Its values differ from
  release 1.0 only in cycles in which no reader uses them.
* No enable is taken from an input pin of its level, where it would have
  only the pin's input delay less the gate's setup and lead. A group whose
  valid arrives at a pin stays ungated.
* A register with a synchronous reset keeps it. In the lane its enable
  includes ``gate_reset``, a register at the ``rst_n`` pin that is 1 while
  ``rst_n`` is low and so follows it one cycle late. ``rst_n`` is low for
  at least 16 cycles, so the gated register still takes its reset value.
  The gate opens once more in the cycle after reset, so such a register
  loads data only under its write decode and otherwise reloads its reset
  value. The merge's ``CREDIT_LIMIT`` register (``u_credit.limit``, gated from
  the start) follows the same rule with a ``gate_reset`` of its
  own. Registers without reset need nothing more.
* The test enable of the new gates is ``scan_en``. They are open in shift,
  so their registers stay in their chains, and follow their enables in
  capture, so a pattern observes the write decode that replaces a hold mux.
  In every signed-off mode ``scan_en`` equals ``test_mode`` (section
  Modes), and in ``mbist`` the gates follow their enables as in ``func``.
  The gates of release 1.0 keep ``test_mode``. No register of the MBIST
  fabric or of a collar is gated.
* The gate is placed with its registers, and the tree builder builds the
  subtree below it. An ICGx1 drives few registers directly, so every gate
  of more than a few registers is the root of a buffered subtree that meets
  the flow's clock slew limit of 60 ps. The gate is clocked ahead of its
  registers by that subtree's delay (about 150 ps for the merge's pin slots
  of 576 registers), and the enable must arrive that much plus the gate's
  setup of about 62 ps before the edge. For the groups below, of 23 to 69
  registers a gate, the enables come from registers. The layout stitches
  each strip's chain clock group by clock group, so that the new subtrees
  add few scan hold buffers (section Scan).

The savings below assume that a gated register takes 0.22 uW plus 1.51 uW
times its gate's duty, from the two figures above, and a gate 0.5 uW plus
3.3 uW times its duty, as the gates of release 1.0 do in the same runs. The
duty is the fraction of cycles in which the enable is high, from the same
runs. The clock tree below each gate, which also switches only with the
enable, and data toggles that a sampled group no longer makes are not
counted. The estimates are replaced by the sign-off runs of release 1.1.

.. list-table:: Lane, gated groups (per lane)
   :header-rows: 1

   * - registers
     - gates x width
     - enable
     - kind
     - duty
     - saving (mW)
   * - ``u_context.entries``
     - 8 x 69
     - ``response_valid`` and ``write_pointer`` equal to the entry
     - held
     - 0.016
     - 0.82
   * - ``u_output.u_completion.entries``
     - 8 x 53
     - ``complete`` and ``write_pointer`` equal to the entry
     - held
     - 0.016
     - 0.63
   * - ``u_loader.u_ready.entries``
     - 8 x 36
     - ``finish`` and ``write_pointer`` equal to the entry
     - held
     - 0.016
     - 0.42
   * - ``u_loader.u_info.entries``
     - 8 x 28
     - ``info_push`` and ``write_pointer`` equal to the entry
     - held
     - 0.016
     - 0.33
   * - ``u_config.rules``
     - 16 x 23
     - ``valid``, ``rule_write`` and ``address[5:2]`` equal to the rule, or
       ``gate_reset``
     - held
     - below 0.022
     - 0.55
   * - ``u_config.stage``
     - 3 x 32
     - ``valid``, ``stage_write`` and ``stage_index`` equal to the word, or
       ``gate_reset``
     - held
     - below 0.022
     - 0.14
   * - ``u_config.width_table``
     - 1 x 42
     - ``valid`` and ``width_write``, or ``gate_reset``
     - held
     - below 0.022
     - 0.06
   * - ``u_config.commit_word``, ``commit_index``, ``bank_commit_bank``
     - 1 x 42
     - next value of ``bank_commit`` or ``extract_commit``
     - sampled
     - below 0.022
     - 0.06
   * - ``u_loader.byte_mask``
     - 1 x 64
     - ``take_first`` or ``take_second``
     - held
     - 0.25
     - 0.07
   * - ``u_output.read_meta``
     - 1 x 50
     - vector buffer read enable
     - sampled
     - 0.127
     - 0.07
   * - total
     - 55 gates, 2,150 registers
     -
     -
     -
     - 3.15

The four queues are instances of ``lane_fifo``, whose entries are written
only on a push at the write pointer and have no reset. The module gets a
gate for each entry, selected by a parameter, since ``u_loader.u_log`` has
1-bit entries and stays without. The push of ``u_context`` also depends on
``start``, which comes from the parse loop late in the cycle, so its gates
take ``response_valid``, which is high whenever the push is. The queue
heads are refilled from the push data whenever a queue is empty, so they
change without a push and are not gated.

``rules``, ``stage`` and ``width_table`` are written only under ``valid``
and their decode, and are reset, so their enables include ``gate_reset``. A
gate for each rule and each staging word takes the write index into the
enable and removes the hold muxes. The 42 width registers share one gate
and keep their index mux. ``commit_word``, ``commit_index`` and
``bank_commit_bank`` are loaded on every edge, and the banks and the
extract instructions use them only in the cycle in which ``bank_commit`` or
``extract_commit`` is high, which is exactly the cycle after the gate was
enabled. ``byte_mask`` is written only on ``take_first`` and
``take_second``.

``vec_data`` and ``meta`` drive the lane's vector pins and stay on the
ungated clock, for the reason that keeps the merge's output flops ungated
(GC-1). In the first layout with a gate for each 64 of them, they launched
61 ps after the lane's mean clock arrival at SS, and setup at the vector
pins missed by 5.3 ps. ``read_meta`` is read by ``meta`` only on
``read_valid``, one edge after ``issue``. Its gate takes the vector
buffer's read enable, which is ``issue`` without ``bist_mode``, because
``bist_mode`` is an input pin.

The merge and the top keep the clocking of release 1.0. Both were gated
as planned in the first layouts of release 1.1 (commits ``58e1a99`` and
``fa7d835``), and both missed timing at their ports. The port budgets count from the
register nearest the level's mean clock arrival at SS and at FF, and a gate
(ICGx1, RVT) scales by 2.2 between those corners where the LVT tree buffers
scale by 1.7, so gated registers move the mean differently at the two
corners.

* The merge's 8 gates (276 registers of ``u_order.head``, ``head_mark``
  and ``written``, 0.38 mW estimated) moved that reference so that hold at
  ``vec_credit``'s pin register missed by 1.7 ps at FF, at the die's
  thinnest margin.
* The top's 42 gates (980 registers of the software registers, the
  response copies and the request queues, 1.39 mW estimated) left the
  top's registers in two groups. The reference register was clocked at
  553.7 ps in the setup check at SS, where the top's registers averaged
  642.4 ps at the tree stage, and setup at the die's vector pins missed by
  25.5 ps.

The merge's output flops ``vec_data_n`` and ``vec_meta_n`` were left out of
the plan from the start. A gate would move their launch clock by a delay
that differs between corners. An ICGx1 (RVT) takes 60.7 ps at SS and
27.9 ps at FF, where the LVT tree buffers that it replaces take 41.1 ps and
24.7 ps. The vector pins have the die's thinnest margins, the merge's setup
slack of +5.3 ps at SS and the flat hold slack of +2.2 ps at FF at the die
pins (GC-1).

The plan saves about 3.2 mW in each lane, 12.6 mW for the die, at the
duties of ``test=workload``. It gates 2,150 of a lane's 17,083 registers
through 55 new gates.

Two more groups of the lane are sampled pin registers whose valid arrives
at a pin: ``response_context`` and ``response_sequence`` (69 registers,
enable ``tenant_rsp_valid``, duty 0.127, 0.09 mW) and ``u_config.data`` and
``address`` (46 registers, enable ``cfg_valid``, duty 0.022, 0.07 mW).
Their enable would have 172.4 ps from the lane's pin less the gate's setup
and lead, which the merge's pin slots did not meet at 576 registers. They
stay ungated.

The enables leave every port's behaviour unchanged in the cycles in which
its valid is high. Gated registers without
reset stay unknown after reset until their first load, as the window
registers do.

Floorplan
---------

The die is a 2:1 rectangle. The four lanes stand in a row along the south
edge, each above its own stream's pins. A north band holds the merge near
the north edge, under the vector pins, between the top's two regions. Rows
of 5.4 um lie between the die's south edge and the lanes, and between the
merge and the north edge, and hold a buffer for each header, vector and
credit pin of the die. The outline is recomputed from the synthesized
areas on every run.

.. code-block:: text

                         north edge: vec_*
    +-----------------+-------------------------+-----------------+
    |                 | port rows, 5.4 um       |                 |
    | top, west       | u_merge                 | top, east       |
    | AXI, test,      | reorder macros in a row | repeaters,      |
    | MBIST, tenants  | output flops at pins    | decap           |
    +-----------------+-------------------------+-----------------+
    | u_lane0     | u_lane1     | u_lane2     | u_lane3           |
    | header buffer south, banks around the loop, vectors north   |
    | port rows, 5.4 um                                           |
    +-------------------------------------------------------------+
      south edge: hdr0_* to hdr3_*, each stream under its lane
    west edge: clk, rst_n, axi_*, test pins

Outline
~~~~~~~

Each partition's core is sized from its synthesized cell area, scan flops
counted, plus its macro area, at the 63% utilization target. The floorplan
script reads both from the netlist, so the outline follows the RTL. The
target holds at the floorplan. Placement, the clock trees and timing repair
add cells on top of it (hold buffers most of all), so the routed
utilization is higher, as the run record utilization after the floorplan
shows by cell kind. The figures below come from the floorplans of commit
``619ea37``, at ``EXTRACTORS`` 10.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - cell area (um²)
     - macro area (um²)
     - die (um)
     - utilization at floorplan
   * - lane
     - 51,856
     - 9,994
     - 9,198 (2 x 1,556 + 4 x 702 + 1,404 + 8 x 234)
     - 142.78 x 219.78
     - 62.7%
   * - merge
     - 16,841
     - 3,647
     - 2,528 (9 x 281)
     - 176.69 x 58.32
     - 63.3%
   * - top
     - 5,523
     - 950
     - 234 and the five partitions
     - 607.18 x 303.48
     - not sized by utilization

The lanes set the die's width: four lanes of 142.78 um, three channels of
10.58 um and 2.16 um of margin at each side make 607.18 um, and the 2:1 ratio
makes the die 303.48 um high (184,266 um², 185,000 allowed). The lane's
height follows from its width, since the margins, two port rows of 5.4 um,
the lane (219.78 um), a 10.36 um channel and the north band of 58.32 um fill
the die's height. A band of 40 um, as first planned
for the 33.6 um reorder macros, overflowed by 23,324 tracks in a trial global
route of the merge, because the 578-bit lane buses had to cross a row of
macros that filled 88% of its height. At 58.32 um the overflow fell to 58.
The band beside the merge holds the top's own logic, whose 946 um\ :sup:`2`
of cells fill a small part of it.

.. list-table::
   :header-rows: 1

   * - instance
     - x (um)
     - y (um)
     - orientation
   * - ``u_lane0``, ``u_lane1``
     - 2.16, 155.52
     - 7.56 to 227.34
     - R0
   * - ``u_lane2``, ``u_lane3``
     - 308.88, 462.24
     - 7.56 to 227.34
     - MY, so that their vector ports face the merge
   * - ``u_merge``
     - 215.14 to 391.82
     - 237.70 to 296.02
     - R0
   * - die
     - 0 to 607.18
     - 0 to 303.48
     -

Placement
~~~~~~~~~

Inside a lane the header buffer's two macros sit in the two south corners,
with the stream logic between them and each half of ``hdr_data`` under its
own macro. The four transition banks stand in two stacks at the west and
east edges, pins facing inwards towards the loop registers. The eight
vector-buffer macros lie along the north edge in four facing pairs, and the
extract instruction macro hangs centred below them, beside the extractors.
The lane's vector port lies at the east end of its north edge, and ``clk`` at
the middle of that edge.

The merge's nine reorder macros lie in one row, each under its own 64 output
bits, with a 5.4 um strip of output flops above them at the north pins. The
west four are mirrored (MY) and the rest are R0, so that all pins face the
middle, and the lane buses cross below the row. Lane 0 enters the merge's
west edge, lanes 1 and 2 its south edge and lane 3 its east edge. Because
lanes 2 and 3 are mirrored, every lane's vector port faces the merge, and
every net between lane 1 or 2 and the merge is a straight line. The die's
pins are frozen at release 1.2 (integration notes, section Pin map)
and placed from its pin list: the merge's vector pins stand within a
fraction of a micron of the die pins above them, which the top's port
buffers join.
The configuration port of the merge lies on its south edge at the west end.

Horizontal channel
~~~~~~~~~~~~~~~~~~

The channel between the lane row and the north band is 10.36 um high as
built (at most 12 um). Its horizontal layers in the top are M2, M4 and M6.

.. list-table::
   :header-rows: 1

   * - layer
     - pitch (nm)
     - tracks in 10.53 um
   * - M2
     - 36
     - 292
   * - M4
     - 48
     - 219
   * - M6
     - 64
     - 164
   * - all
     -
     - 675, about 490 usable

About 73% of the tracks are taken as usable, the rest going to the M2 rails
of the channel's cell rows, the supply straps and vias, and routing
efficiency. One lane's vector bus is 578 nets (512 data, 64 metadata, valid
and credit), more than the channel holds, so no vector bus runs along the
channel. Only narrow nets run along it: the tenant requests and responses,
the MBIST fail bits, scan, the partition resets, and the configuration bus
and MBIST fabric, which the top registers once for each partition. The
clock trunk also runs along the channel. The global route of the top with
the partitions' abstracts (run DR-2) finds no edge of the channel over the
router's adjusted capacity, and its detailed route has no violation.

Clock distribution
~~~~~~~~~~~~~~~~~~

The top's clock runs as a trunk along the horizontal channel, from the west
pin to the middle of the die, and from there as an H: one branch to the
middle of each pair of lanes, and a tap at each partition's clock pin and at
the root of the top's own registers. Repeaters stand at most 90 um apart.
Each partition's clock pin is at the middle of the edge that faces the
channel, the north edge of a lane and the south edge of the merge.

Each partition's insertion delay is the mean clock arrival at its
registers, midway between early and late, on its routed and extracted
layout, at SS and at FF. It is written beside the partition's timing views
(lane 272.0 and 164.2 ps, merge 209.6 and 121.3 ps at SS and FF, commit
``619ea37``). The top adds that figure to the arrival at the partition's
clock pin and takes the mean arrival at its own registers. It first puts
delay buffers ahead of every tap but the latest, the nearest whole number
of them at their measured delay, until the groups lie within 15 ps at SS.
A delay chain is all cell delay, while a partition's tree has more wire, so
the groups then scale differently to FF. The tap and delay buffers of each
group may then take another threshold voltage of the same footprint, and
up to two more buffers, chosen so that the worst corner's gap to the mean
of the four lanes is smallest. The lanes decide that mean, because they
hold most of the registers, and flat timing counts the die pins from a
register at the mean arrival of all registers while the top's own timing
counts them from its own registers: the top's registers must match the
lanes at both corners for the two to agree. The tree stage reached 7.6 ps
of spread at SS and 7.0 ps at FF (run flat timing closure).

Every clock tree is built to a slew of at most 60 ps at SS. The limit holds
at every pin of the clock network: the clock port, the inputs and outputs
of the tree's buffers, inverters and clock gates, and the clock pins of
registers, memories and, in the top, partitions. The constraints carry no
clock-path slew limit, because sign-off would then judge it at every corner,
and release 1.2's trees miss it at SS (below). The target check measures it
instead. On each level's final netlist and sign-off parasitics it walks the
clock nets from the clock sources to the clock pins and reads the slew at
every pin, at SS, TT and FF in each mode, and it fails on any pin over
60 ps. A pin that the timer gives no clock is judged too. Sign-off's own
clock check covers only the clock pins at the ends of the tree, at TT.

On release 1.2's layouts (release run of ``a0590eb``) the check read the
worst slews below, the same in every mode.

.. list-table::
   :header-rows: 1

   * - level
     - SS
     - TT
     - FF
     - pins over 60 ps at SS
   * - lane
     - 65.9 ps
     - 45.6 ps
     - 37.3 ps
     - 8
   * - merge
     - 67.9 ps
     - 48.6 ps
     - 45.0 ps
     - 9
   * - top
     - 69.3 ps
     - 58.9 ps
     - 54.7 ps
     - 5

Most of these pins are outputs of the memory clock buffers. Each 1R1W
memory gets one BUFx12 for both of its clock pins, 50 fF together. In the
top the tenant table's clock pins read 60.7 ps, and the inputs of the delay
buffer ``clkbuf_delay_8`` and the trunk repeater ``clkbuf_west_1`` read
68.4 and 64.1 ps. At SS in ``func`` the check's timer agreed with
sign-off's timer within 0.4 ps on every pin of these layouts, except on the clock nets of the lane's
``u_output.u_vector7`` and ``u_loop.u_extract`` memories, where it read up
to 4.1 ps lower.

Power grid
~~~~~~~~~~

Partitions route on M1 to M6 and bring their supply out as M6 straps. The
top routes signals on M1 to M7 and lays an M8 and M9 mesh over the whole die:
1.6 um straps on M8 and M9, each every 5.4 um, the M9 straps being the
supply pins. Over the partitions, M7 straps of 0.544 um stand every 1.8 um
and meet every M6 pin strap of a partition with V6 arrays. Sign-off draws a
partition's current from the nodes at its middle, so the partition-facing
grid was sized from that current (143 mA for the merge, 240 mA for a lane
at 0.7 V). With M8 and M9 every 21.6 um the merge's current ran 8 um along
M8 to the nearest M9 strap and dropped 8.9% (run parser IR grid).

Spare cells
~~~~~~~~~~~

From release 1.2 every level carries spare cells, so that a logic change
found after the base layers are fixed can be made in metal alone. The spares
are placed in groups. A group abuts in one row segment and holds the cells
below, 1.69 um² and 6.264 um of row in all.

.. list-table::
   :header-rows: 1

   * - master
     - count
     - use
   * - ``INVx1_ASAP7_75t_R``
     - 4
     - inversions, polarity of a register's QN
   * - ``NAND2x1_ASAP7_75t_R``
     - 4
     - AND and OR terms
   * - ``NOR2x1_ASAP7_75t_R``
     - 4
     - AND and OR terms
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - a select or an enable term
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - a compare or a parity bit
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - a hold fix or a repeater
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register, with a scan input for a later stitch
   * - ``TIELOx1_ASAP7_75t_R``
     - 2
     - hold the other cells' inputs

Every input of a spare, the flip-flop's clock, scan input and scan enable
included, is tied low by one of its group's two tie cells, each of which
drives about half of the group's 30 inputs. Outputs are left open. The
spare flip-flop is therefore on no clock net and in no scan chain. The
regular voltage threshold is used because spares leak for the life of the
part and an ECO path seldom is the critical one.

The first case that sized the group is the change of release 1.2 (section
Depth-limit rule): the new depth rule at the lane's
``depth_error1`` register takes 5 NAND2, 5 NOR2 and one inverter, so two
groups next to the loop registers hold it with room left.

Spare area lies within 1% to 2% of each level's routed standard-cell area,
and no standard cell lies farther than 30 um from a group. In the lane and
the merge the number of groups is 1.5% of the netlist's cell area at the
floorplan over the group's area (87 and 32 groups), and the groups stand on
a square grid over the free core (the core outside macro halos), one at the
free spot nearest to the centre of the free rows of each grid cell. The
pitch, the square root of the free area over the number of groups, comes to
about 15 um, so that every cell has a group within about 20 um and a patch
net runs a few micrometres on M2 to M4. Spares are counted into the
floorplan's utilization (63% in each partition) and not into the size
figure.

The top's own cells, about 1,700 um² of them, lie along 600 um of port rows
at the south and north edges and in the band between the lanes and the
merge. A count from the area (8 groups) would leave cells 70 um from a
group, and whole groups close enough to every cell would take about 7% of
that area. The top therefore places two whole groups where its free rows
are widest, in the band's west and east regions beside the dispatch and
register logic, and covers its rows with a smaller group of 2 INV, 2 NAND2,
2 NOR2, one ``BUFx2`` and one tie cell (2.052 um, 0.554 um²), on a grid
that narrows until every free row lies within 28 um of a group. The
channels between the lanes carry no spares, since their rows are kept free
of cells.

The flow places the groups after global placement, before the detailed
placement that legalizes them, fixes their places and marks every spare
cell and tie net ``dont_touch``. No repair, clock tree, scan stitch, hold fix or power
recovery sizes, moves, removes or uses a spare. Every spare instance name
starts with ``spare_`` followed by the group (``spare_g017_nand2_2``), and
the project's own checks take that prefix as a class of its own: the scan
count of the routed floorplan check, the scan chain lists and the shift
simulation's count of unstitched flops, the cell and power classes, the
dont-use check, the equivalence proofs of the final netlists (an unused
spare is taken off the proof's copy, a used one is proved with every spare
that feeds it) and the size figure.

An ECO takes a spare as follows. The nearest free spares of the needed
masters are picked by distance to the cone's registers, their inputs are
taken off the tie net, the patch is wired, and only the rewired nets are
routed again. No cell is added, moved, resized or removed, and every tie
cell stays, even where it no longer drives anything. A used spare keeps its
name. The inventory of free and used spares of each level is generated from
its final DEF (views/spares).

Partition budgets
-----------------

Every port between the top and a partition, except the partition's reset,
is registered at both ends. Of the 689.6 ps period, a partition gets 25% at
each end for the path between its register and its pin, and the top gets 50%
for the wire between the two pins. A receiving register that captures a
port directly gets 199.6 ps instead, because such registers may be clocked
30 ps from the mean arrival, and the clock gates' enables of the merge's pin
slots get 349.6 ps. A die port's inside share is the period less the delay
outside the die and the 20 ps setup uncertainty. Where a die port runs to a
partition, the top takes 60 ps of that share for its port buffer and wire,
and repairs hold there in its port rows. The full table, with every port
group of each level and the reasons, is in Partition budgets.

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside
   * - header streams, in and out
     - 300 ps
     - 369.6 ps, registered at the lane's pins
   * - vector out and credit return
     - 450 ps
     - 219.6 ps, from the output flops at the merge's pins
   * - AXI4-Lite
     - 689.6 ps, 50% of ``axi_clk``
     - 669.6 ps, registered in the top's west region
   * - ``axi_phase``, ``bist_*``
     - 344.8 ps, 50% of ``clk``
     - 324.8 ps, registered in the top's west region
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 5 ns, 50% of the shift clock
     - not registered, since a register would join the chains, and
       ``scan_en`` has a buffer tree
   * - top to partition
     -
     - 172.4 ps at each end in the partitions, 344.8 ps for the top's wire
   * - partition reset
     -
     - 172.4 ps from the top's distribution register, 517.2 ps for the
       partition's reset fanout

Speed grade
-----------

Parts are sorted at test into the requirements' 1.45 GHz grade and a
1.6 GHz grade, so one layout of each level signs off at both clocks: ``clk``
at 689.6 ps and at 625.0 ps at SS (hold at FF in both), ``axi_clk`` at twice
the period, scan shift at 10 ns. The flow builds the layout at 625 ps
(``CORE_PERIOD_PS``), and each level's two sign-off configurations judge it
at each period with constraints that differ only in the period and in the
budgets derived from it (Partition budgets, section 1.6 GHz speed grade).
Hold at FF is the same layout at both clocks, so its margin is shared.

The plan below comes from placing and routing release 1.2's netlist at
625 ps (runs/speed-grade.rst). At placement every level met 625 ps within
5.4 ps. After routing, with the budgets still written for 689.6 ps, the
misses over 5% of the period (31 ps) were all at ports, and inside the
levels the worst class missed by 5.1 ps (the lane's L1 funnel). SLVT cells
were 11.3% of the parser, against the cap of 32%.

.. list-table::
   :header-rows: 1

   * - class
     - at 625 ps, routed (setup / hold, ps)
     - what limits it
     - decision
   * - port budgets of every level
     - -33.8 to -67.7 setup at the merge's lane inputs, its vector
       outputs and the die's vector pins
     - budgets written as absolute numbers for 689.6 ps
     - budget: the die's shares (43.51% and 65.26%), fixed delays kept
       fixed, registered pins keep 199.6 ps inside
   * - ``vec_credit`` into the merge's ``credit_pin``
     - -49.4 / -9.4; -7.3 / -9.4 at the share
     - the window: the credit register is clocked 29.6 ps before the
       reference at SS and 25.0 ps after it at FF, because the reference
       sits behind the pin-slot clock gates
     - budget at the die's share, the credit register's clock kept in
       step with the reference at both corners and SLVT on the path;
       listed as a miss if the window stays shut (below)
   * - ``vec_data[138]`` and other scan-linked outputs
     - -64.9 at the merge
     - the routed ECO's hold step swaps a register's Vt for a scan link and
       checks setup only at the hold path's endpoint
     - flow: the hold step checks setup on every path through a cell it
       swaps
   * - outputs at 75% of the period (the lane's vector words,
       ``bist_fail`` and ``tenant_req_*``, the merge's ``cfg_outstanding``,
       ``bist_fail``, ``free_*`` and ``lane<i>_credit``)
     - -11.0 at the lane's vector words, -20.7 at ``cfg_outstanding``
     - ``BUFx2`` port buffers fixed at their placed size by the tree stage,
       output registers clocked after the reference (``outstanding[3]``
       36.1 ps late)
     - flow: every output's port buffer is sized after the tree, and
       output registers go to an early leaf; RTL (a copy of the count
       register for its port) only if ``cfg_outstanding`` then misses at
       either period, since a 75% budget returns only a quarter of the
       period's change (-4.6 ps at 689.6 ps on the 625 ps layout)
   * - the lane's L1 funnel (key and length shift)
     - -14.1 after global route, -5.1 routed
     - logic depth and the shift decode's fanout, cells mostly SLVT
     - sizing and Vt within the cap; RTL (the shift decode moved into L0,
       where ``key_shift1`` has 35 ps to spare, five stages kept) only if
       the layout at 625 ps still misses there
   * - the lane's extractor funnel, bank address and bank read
     - -10.6 after global route, +16.2 routed; +0.5; +14.3
     - instruction-bit fanout; macro access time (an estimate)
     - sizing, Vt and placement; no RTL
   * - the merge's credit logic and reorder writes
     - +8.2, +7.8
     - Vt at the tree stage
     - Vt; no RTL
   * - the die's header and vector pins at the top
     - +25.1 and -4.2 at the share
     - the top's insertion delay (634.6 ps at SS) under the 5% derate
     - the merge's output flops on an early leaf, as at 689.6 ps, and a
       shorter trunk

The flow's last setup repair must not take hold below its margin at FF,
since a hold miss fails both grades. At 625 ps the tree stage also resized
the whole lane and took its SLVT share from 16.8% to 8.0% while setup got
worse; its repair is limited to the failing paths.

The credit return keeps its pin register in the merge. The window at the
die's pin is set by the top's clock insertion (634.6 ps at SS) under the 5%
derate and by the die's minimum input delay of 0, not by the merge's logic.
A register in the top beside the die pin, probed on the study's routed top,
read +37.9 ps of setup at SS and -27.2 ps of hold at FF, and the hold
buffers that close it cost about 1.8 ps of setup for each picosecond of
hold at FF, which leaves about -11 ps. It would also lengthen the credit
loop by a cycle, so that full rate needed a ``CREDIT_LIMIT`` of 6 where 5
serves today. The plan therefore takes the share and the clock: the credit
register's leaf is built of cells that scale between SS and FF as the
reference's clock gate does (RVT rather than the tree's LVT), which removes
most of the 54.6 ps by which the register moves against the reference
between the corners, and its path is SLVT. If setup and
hold at 625 ps still do not both close, the credit is listed in
signoff/pending with its figures, while the 1.45 GHz grade keeps its
margin.

The layout built at 625 ps with these budgets and the flow's three ECO
fixes meets 625 ps in every class inside every level, with the lane at
+6.2 ps, the merge's lane inputs at +9.2 ps and the top's header inputs at
+5.1 ps, and 689.6 ps at every level. Only the credit return misses, by
11.9 ps in the merge and 14.8 ps at the top (runs/layout-625.rst). SLVT
cells are 7.5% of the parser.

The RTL is frozen for release 2.0 on a routed build at 625 ps with these
budgets and flow fixes, once every class inside a level is within 31 ps
(5% of the period) of its setup at SS in sign-off's slack check and every
port class has a decision. A target that three different, well-founded
attempts miss stays listed in signoff/pending with its best figure, except
the 1.45 GHz sign-off, which must pass.

Layouts of the merge and the top built at 625 ps never held the credit
return at 689.6 ps in the merge's own sign-off, the top's own sign-off and
flat timing at once. Setup at SS and hold at FF of ``vec_credit`` add up
to a window that no data path delay widens: at 689.6 ps the period less
the budget (450 ps outside, 0 ps as its minimum), the uncertainty and the
register's setup and hold times leave 174 ps, and the two clocks take
about 138 ps of it in flat timing, 104 ps as the 5% derate on both
insertions of about 650 ps, since the timer takes no reconvergence credit
between the reference register of an input delay and the capturing
register, and the rest as the reference's clock gate, which grows more
from FF to SS than the tree's LVT buffers. The repairs' hold buffers grow
2.0 to 2.4 times from FF to SS and take the rest. Nine trials, among them
an RVT clock chain at the credit register, both flows timing the credit's
setup with the room it has at 689.6 ps, and the pin register moved into
the top without a further cycle of the credit loop, moved the miss
between the three timing contexts without widening the window
(runs/credit-window.rst). At 625 ps each context has 22.45 ps less.

The flow therefore builds the lane, whose ports all meet registers of the
other levels, at 625 ps, where it meets both grades (+4.1 ps at both
clocks, hold +5.3 ps), and the merge and the top at 689.6 ps, which keeps
the credit return's window at the 1.45 GHz grade (on the layout of commit
``1909ef3`` the merge's own run reads ``vec_credit`` at +10.5 ps of setup
at SS, and flat timing at +9.0 ps, with +5.5 ps of hold at FF across the
hierarchy; run record "Release 2.0", section Flat timing and the levels'
views). The merge's and the top's misses at 625 ps (-12.3 ps and -14.3 ps
on that layout) and flat timing's are listed in signoff/pending. What would open the window is a shorter
clock insertion at the top, since each 100 ps less on both sides gives
about 10 ps at SS and 6 ps at FF, or a minimum input delay above 0 at the
die, which the locked limits do not give.

Latency
-------

Latency is counted from the rising edge at which the first beat is accepted
to the first rising edge at which ``vec_valid`` is high at the pin, which is
when stage 0 can take the vector. The table gives the planned count for a
lone four-header packet of two beats, with credits available and no commit.
The header buffer's write parity is taken at its worse phase. In the other
phase the window is complete at edge 5 and every later figure is one less.
These figures are planned and are replaced by the RTL's own count from
``test=latency``.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - event
   * - 0
     - lane
     - first beat accepted into the lane's input register
   * - 1
     - lane
     - tenant request in the lane's output register, second beat accepted
   * - 2
     - top, lane
     - request in the top's input register, first beat written
   * - 3
     - top, lane
     - dispatch grant and tenant table read, first beat read
   * - 4
     - top, lane
     - entry and sequence number in the top's output register, low half of
       the window loaded, second beat written
   * - 5
     - lane
     - context in the lane's input register, second beat read
   * - 6
     - lane
     - high half of the window loaded, first extract instruction read
   * - 7 to 11
     - lane
     - step 1, L0 to L4
   * - 12 to 16
     - lane
     - step 2
   * - 17 to 21
     - lane
     - step 3
   * - 22 to 26
     - lane
     - step 4 on the final header, its fields written at 26
   * - 27
     - lane
     - vector buffer read
   * - 28
     - lane
     - vector and metadata in the lane's output register
   * - 29
     - merge
     - input register
   * - 30
     - merge
     - first arbitration stage
   * - 31
     - merge
     - second arbitration stage, reorder buffer written
   * - 32
     - merge
     - release, reorder buffer read
   * - 33
     - merge
     - output flops at the north pins
   * - 34
     - stage 0
     - vector taken

.. list-table::
   :header-rows: 1

   * - share
     - edges
     - planned
     - limit
   * - lane, first beat to its output register
     - 0 to 28
     - 28
     - 31
   * - wire from lane to merge
     - 28 to 29
     - 1
     - 1
   * - merge, input register to output flops
     - 29 to 33
     - 4
     - 4
   * - pin to stage 0
     - 33 to 34
     - 1
     - 1
   * - total
     - 0 to 34
     - 34
     - 37

Each further header adds one turn of the loop, five cycles, so a packet of
*n* headers is planned at 34 + 5 (*n* - 4) cycles. The merge's share is at its
limit, so a further merge stage would break it although the total keeps
three cycles in hand.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - contexts in a lane
     - 5
   * - steps in a lane
     - 1 a cycle
   * - steps of a four-header packet
     - 4
   * - cycles a context holds a four-header packet
     - 4 x 5 = 20
   * - packets in a lane
     - 5 in 20 cycles, one every 4
   * - packets in four lanes
     - 1 a cycle
   * - beats on a stream
     - 2 every 4 cycles

A context's next packet is ready when its current packet ends, because the
two spare window registers and up to four outstanding tenant requests load
it in advance. A tenant request takes four cycles from the lane's request
register to its context register (edges 1 to 5 of the latency table), so one
outstanding request would just cover one packet every four cycles, and the
other three absorb waits at dispatch. With shorter packets the header buffer
sets the limit. The loader fills a packet's window register in two read
cycles, one for each 64-byte half, and the buffer reads only on odd cycles,
so every packet holds the loader for four cycles whatever its length. For a
one-beat packet the second read cycle loads zeros in place of a beat. A
stream alone therefore carries one packet every four cycles, which is 0.25
one-beat packets a cycle, and ``test=workload`` fails below that rate.

Every commit to a transition bank or an extract instruction takes one step
slot in each lane. With one such commit every *N* cycles a saturated lane
loses 1/*N* of its steps. ``test=workload`` measures the sustained rate with
all streams saturated, and ``test=config_live`` measures the cost of a
commit.

Power and IR drop
-----------------

The static IR-drop target of 3% per rail is shared by the levels, since their
drops add from the M9 mesh down to a partition's cells. The top's grid gets
2% and each partition's grid 1%. The macros are budgeted as follows.

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - power
   * - lane
     - 2 x 3 mW + 4 x 3 mW + 4 mW + 8 x 2 mW
     - 38 mW
   * - four lanes
     -
     - 152 mW
   * - merge
     - 9 x 2 mW
     - 18 mW
   * - top
     - 2 mW
     - 2 mW
   * - die
     -
     - 172 mW

Cell power is taken from the activity of ``test=workload`` at TT, as the
sum of the whole sign-off run's per-instance figures. In release 1.0 the
lane's registers took 19.6 mW of its 37.9 mW of standard cells. Release 1.1
gates 2,150 of them (section Clock gating), drops the placer's trial
buffers and most hold buffers, and gives spare slack to power in the ECO,
which takes the lane to 33.3 mW (run record "Release 1.1").

Test
----

Scan
~~~~

Every level is full scan, with chains kept inside their partition and no
chain longer than 1,600 flops.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ``scan_in`` and ``scan_out`` bits
     - flops at most
   * - lane *i*
     - 16
     - 16\ *i* to 16\ *i* + 15
     - 25,600
   * - merge
     - 8
     - 64 to 71
     - 12,800
   * - top
     - 8
     - 72 to 79
     - 12,800

A lane is estimated at about 14,000 flops, 7,168 of them in window
registers, so its chains are planned at under 900 flops. The counts of every
level come from the first synthesis. ``scan_in``, ``scan_out`` and
``scan_en`` are not registered in the top, since a register there would be a
shift stage outside the partition. Scan ports are declared in the RTL of
every level with their outputs tied low until stitching, so that each
partition's abstract and RTL agree. In shift every collar holds its macro's
enables low, so the macros stay out of the chains and keep their contents.

Chains are stitched after placement. Each level's registers are cut into
column strips of equal count, one a chain, and within a strip the registers
of one clock gate, or of the ungated clock, follow one another in a
serpentine. A link between two gated subtrees sees their skew, which was
up to 30 ps at FF, so ordering by location alone left 8,537 hold buffers on
the lane's scan links in release 1.0 (run record "Hold and repair cells").

MBIST
~~~~~

March C- has six elements: a write of 0 in any order, then (read 0, write 1)
and (read 1, write 0) upwards, the same two downwards, and a read of 0. That
is ten operations an address. The controller runs all 70 macros in parallel
over addresses 0 to 255, and a collar skips the addresses beyond its macro's
depth.

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - operations, 10 x 256
     - 2,560
   * - fabric registers (top, partition, collar), macro read, compare, fail
       return
     - about 10
   * - planned march
     - about 2,570
   * - limit
     - 20,000

``test=mbist`` runs the march in RTL and netlist simulation and checks the
time and that every fail bit reads 0. ``test=mbist_fault`` injects a fault
into one macro at a time and checks its bit in ``BIST_FAIL0`` to
``BIST_FAIL2``. The macros keep the march's last data.

Collars
~~~~~~~

In functional mode a collar adds one AND-OR cell level on every macro input
(enables, addresses, write data, mask) and nothing on read data, which its
compare taps in parallel. The fabric reaches each collar through three
registers (top output, partition input, collar), so it takes no logic level
from a functional path and its wires are short register-to-register hops.
Its broadcast part is 13 nets, and the fail bits are 15 from each lane, 9
from the merge and 1 in the top.

Depth-limit rule
----------------

Rule 1 of the parse step (Interface, section Parsing) was changed in release
1.2, first as a change in metal on the lane's base layout and from release
2.0 in the RTL, the reference model and the testbench. Release 1.1 ended the
parse with status *depth* at a step whose number *k* is greater than the
tenant's depth limit or than 16:

.. code-block:: text

   depth = (k > limit) | (k > 16)

The management software writes a depth limit of 0 for a tenant that sets no
limit of its own, and under that rule every packet of such a tenant ended at
its first step with status *depth*. A limit of 0 now leaves only the limit
of 16 steps, and limits 1 to 31 keep their meaning:

.. code-block:: text

   depth = ((limit != 0) & (k > limit)) | (k > 16)

No register, port, table format or other rule changed. The check is made in
stage L0 and registered as ``depth_error1`` in ``lane_loop``. No packet can
end with status *depth* at its first step, since step 1 exceeds neither 16
nor a limit of 1 to 31. The earliest depth ending is at step 2, under a
limit of 1.

Release 1.2 kept the RTL and the testbench of its base as they were and held
the change in three patches, with a sign-off configuration of its own for
the changed lane (runs/release-1.2.rst). Release 2.0 is a full-layer respin,
so the patches are applied to rtl/ and tb/ and the change's configurations
are gone. Release 1.2 builds from its own commit.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
     - reason
   * - ``test=errors``
     - The four-header packets of tenant 4, whose limit is 0, end with
       *done*. Tenant 14 has a limit of 1, and its four-header packets end
       with *depth* at step 2.
     - Design review, finding EC-2: the limit of 1 keeps the earliest depth
       ending under test.
   * - ``test=depth0``
     - Tenants with limits 0, 1, 16 and 31 each take the standard graph
       (packets of 3, 5, 16, 17 and 20 headers), its first header alone and
       the chain of four-byte headers (16 and 17 headers), on every stream.
       Every packet is checked against the model and carries its expected
       status.
     - Covers the rule at every limit on each side of 16 steps.

Both run in every level's bench runs of the sign-off command, on the RTL and
on the netlists, and ``make depth0-netlist-final`` runs ``test=depth0`` on
the final netlists, as ``make mbist-netlist-final`` runs the march.

Sizing parameter
----------------

``EXTRACTORS`` sets the number of field extractors in each lane, 8 as
planned and any value from 2 to 10. It is a parameter of the RTL package
``parser_pkg`` and is reported in ``ID_CONFIG``. The extract instruction
needs 4 + 12 x ``EXTRACTORS`` bits, 124 at 10, within the 128-bit word, and
the RTL checks at elaboration that it fits. The step rate does not depend on
``EXTRACTORS``, and the number of fields a step can write follows it.

The lane is first synthesized at 8 and 10 (run DR-8), and ``EXTRACTORS`` is
then set within 2 to 10 to come nearest the lane's planned size. Where the
lane is still off that size, the planned size and the outline are corrected,
rather than logic added or removed.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - checked by
   * - throughput
     - one four-header packet a cycle, all streams saturated
     - ``test=workload``
   * - parse loop
     - a step's result feeds the next step within 5 cycles
     - ``test=latency``, placed loop timing (run DR-3)
   * - latency
     - at most 37 cycles, four headers, no contention
     - ``test=latency``
   * - order and credits
     - order per stream, stage 0 never over its limit
     - ``test=stress``, ``test=config_live``
   * - MBIST
     - every macro within 20,000 cycles, RTL and netlist
     - ``test=mbist``, ``test=mbist_fault``
   * - utilization
     - 63% in each partition
     - floorplan and scan check
   * - channels
     - at most 12 um
     - floorplan and scan check
   * - SLVT
     - at most 32% of cells
     - sign-off
   * - scan
     - chains inside partitions, at most 1,600 flops
     - floorplan and scan check, shift simulation
   * - static IR drop
     - 2% top, 1% each partition
     - sign-off
   * - collars
     - at most one cell level on each macro input in functional mode, none
       on read data
     - ``make collar-check`` on the final netlists
