Interface
=========

The parser is seen through four header streams on the south edge, one vector
stream with credit return on the north edge, an AXI4-Lite slave and the test
pins on the west edge, and one clock and one reset. This manual gives every
port, register and format of the top ``parser`` and of its partitions
``parser_lane`` and ``parser_merge``, and the outcome wherever two requests
meet on one address or resource. Bit 0 is the least significant bit of every
field unless a field is said to be in network order.

Clock and reset
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 689.6 ps (1.45 GHz)
   * - ``rst_n``
     - in
     - asynchronous reset, active low
   * - ``axi_phase``
     - in
     - phase of the AXI4-Lite clock: high in each ``clk`` cycle that ends on a
       rising edge of the master's divided clock

The AXI4-Lite master runs on ``clk`` divided by two. ``axi_phase`` must
alternate in every ``clk`` cycle. The parser registers it and enables its
clock gate from the registered value inverted, so ``axi_clk`` rises exactly on
the ``clk`` edges on which the master's clock rises. In scan shift
(``test_mode`` 1) the gate is open and ``axi_clk`` equals ``clk``.

``rst_n`` resets the whole parser, because the parser has one reset domain.
It is synchronized to ``clk`` in the top and sent to each partition as a
registered synchronous reset, so every level enters and leaves reset on the
same cycle.

* ``rst_n`` must stay low for at least 16 ``clk`` cycles. The internal reset
  then lasts at least 14 cycles after the synchronizer, which is more than
  the four cycles that the distribution registers need and covers seven
  ``axi_clk`` cycles, so every handshake is cleared.
* While the parser is in reset, ``hdr<i>_ready``, ``axi_awready``,
  ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and
  ``vec_valid`` are low, so no port accepts or offers a transfer. Credits on
  ``vec_credit`` are ignored.
* The parser accepts no transfer before the fourth rising edge of ``clk``
  after ``rst_n`` rises. ``hdr<i>_ready`` (in functional mode),
  ``axi_awready``, ``axi_wready`` and ``axi_arready`` are high by the tenth,
  whether or not a transfer is offered. A transfer offered from the first
  cycle on is accepted in the first cycle that its ready is high, with the
  normal outcome.
* After reset every register holds its reset value, the tenant table, the
  transition banks and the extract instructions keep their contents, and
  sequence numbers and credit counts start from zero.

Integration rules for reset:

* The ingress arbiters that drive the header streams and the credit logic of
  match-action stage 0 must be reset together with the parser, and none of
  them may transfer before all have left reset. A reset between the two beats
  of a packet otherwise leaves the arbiter sending a second beat, which the
  lane takes as a first beat, and stage 0 otherwise returns credits for
  vectors that the parser no longer counts.
* After a reset the parser treats the next beat on each stream as the first
  beat of a packet.
* The AXI4-Lite master must hold no transaction open across the parser's
  reset, or be reset with it. A transaction that is open when reset starts
  gets no response.

Header streams
--------------

Stream *i* (0 to 3) enters on the south edge under lane *i*. A transfer takes
place on a rising edge of ``clk`` where valid and ready are both high. Valid
must not wait for ready, and data must stay stable while valid is high and
ready is low. Ready may fall at any cycle.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``hdr<i>_valid``
     - in
     - beat valid
   * - ``hdr<i>_ready``
     - out
     - lane *i* accepts a beat
   * - ``hdr<i>_data[511:0]``
     - in
     - 64 bytes of header; byte *k* of the beat is ``data[8k+7:8k]``
   * - ``hdr<i>_last``
     - in
     - last beat of the packet
   * - ``hdr<i>_tenant[5:0]``
     - in
     - tenant of the packet, read on the first beat only
   * - ``hdr<i>_length[13:0]``
     - in
     - length of the whole packet in bytes, read on the first beat only

A packet is one or two beats. Beat 0 holds packet bytes 0 to 63 and beat 1
bytes 64 to 127. Beats after the second, up to the one with ``last``, are
accepted and discarded. Within a byte, bit 7 is the first bit in network order.

The packet's visible length *L* is the least of ``hdr<i>_length``, 128 and 64
times the number of beats received (at most two). Bytes at or beyond *L* read
as zero everywhere in the lane. Packet bit *p* in network order is bit
``7 - p mod 8`` of byte ``p / 8``. A field at bit offset *o* and width *w*
covers packet bits *o* to *o + w - 1*, with bit *o* as its most significant
bit, and *ends past the data* when *o + w > 8L*.

Vector out
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``vec_valid``
     - out
     - one header vector in this cycle
   * - ``vec_data[511:0]``
     - out
     - sixteen 32-bit containers; container *c* is ``vec_data[32c+31:32c]``
   * - ``vec_meta[63:0]``
     - out
     - metadata (format below)
   * - ``vec_credit``
     - in
     - one credit returned in each cycle where it is high

The parser counts vectors sent minus credits returned (the outstanding count,
zero after reset). It sends a vector only while the outstanding count is below
``CREDIT_LIMIT``. A credit returned with nothing outstanding is ignored. A
credit in a cycle in which a vector is sent counts for that vector. From the
eighth ``clk`` cycle after the write response of ``CREDIT_LIMIT``,
``vec_valid`` follows the new limit: with more vectors outstanding than the
new limit, sending stops until enough credits have returned, so stage 0
never holds more vectors than the limit in force when each was sent. A read
of ``CREDIT_OUTSTANDING`` returns the count of vectors and credits seen at
the ports up to two ``clk`` cycles before its read address is accepted.

With a stage 0 that returns each credit in the cycle after it takes the
vector, full rate (one vector a cycle) needs a ``CREDIT_LIMIT`` of at least
5, and a limit of 4 gives 0.8 vectors a cycle (Design review, finding
SV-4). Each further cycle that stage 0 takes to return a credit adds one to
that figure.

Vectors of one stream leave in the order of their first beats. The order
between streams is free. Every accepted packet gives exactly one vector,
whatever its outcome.

Metadata
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 5:0
     - tenant
     - ``hdr<i>_tenant`` of the packet
   * - 7:6
     - port
     - stream number *i*
   * - 12:8
     - sequence
     - per-stream sequence number, counting from 0 after reset, modulo 32
   * - 15:13
     - status
     - 0 done, 1 miss, 2 depth, 3 truncated; 4 to 7 are not used
   * - 16
     - slice
     - a field aimed at a container outside the tenant's slice was dropped
   * - 21:17
     - steps
     - steps taken, the one that ended the parse included
   * - 29:22
     - state
     - parse state of the last step
   * - 37:30
     - offset
     - byte offset of the last step's header, saturating at 255
   * - 51:38
     - length
     - ``hdr<i>_length`` of the packet
   * - 63:52
     - reserved
     - zero

Parsing
-------

Each packet is parsed in steps, one header a step. The tenant entry gives the
first header's state, key position, length rule, extract instruction and
final flag, and the matched transition entry of each step gives the same for
the next header. The first header starts at byte 0.

A step on the header at byte offset *O*, in state *S*, with step number *k*
(1 for the first header), does the following, in this order of precedence:

1. If *k* is greater than 16, or the tenant's depth limit is not 0 and *k*
   is greater than that limit, the parse ends with status *depth*. A depth
   limit of 0 leaves only the limit of 16 steps.
2. If any used field of the extract instruction ends past the data, or if
   the header is not final and its key or its length field ends past the
   data, the parse ends with status *truncated*. A key or length field of
   width 0 never ends past the data.
3. If the header is final, its fields are written and the parse ends with
   status *done*.
4. The key is looked up (see below). On a miss the parse ends with status
   *miss*. On a hit the header's fields are written, the header length *H* is
   computed from the header's length rule, and the next step works on the
   header at byte min(*O* + *H*, 255) with the entry's next state, key
   position, length rule, extract instruction and final flag (the entry's
   end bit).

Rule 1 is that of release 1.2 and later. Software writes a depth limit of 0
for a tenant that sets no limit of its own, and in release 1.1 such a
tenant's packets ended at their first step with status *depth*
(Specification, section Depth-limit rule).

A step that ends the parse by rule 1, 2 or 4 writes no field. The first step
of every packet writes all sixteen containers: containers that receive no
field of that step are written with zero. Later steps write only their fields,
and a later field overwrites an earlier one in the same container.

Key and hash
~~~~~~~~~~~~

The key is the field at bit offset ``8O + key_offset`` and width
``key_width`` (0 to 16), right-aligned and zero-extended to 16 bits (*K*). A
key of width 0 is zero. With the tenant's seed *s* (4 bits) and state *S*:

.. code-block:: text

   h     = K[7:0] ^ rotl8(K[15:8], s[2:0]) ^ (s[3] ? {S[3:0], S[7:4]} : S)
   index = (base + (h & (2^size - 1))) mod 256

where ``rotl8(x, n)`` rotates the byte *x* left by *n* and *size* is the
tenant's region size, taken as 8 when larger. The four transition banks are
read at *index*. Way *w* is bank *w*. The way hits when its entry is valid,
its tag state equals *S* and its tag key equals *K*. With several hits the
lowest way wins.

Header length
~~~~~~~~~~~~~

A length rule gives *H* = (*F* << shift) + add bytes, where *F* is the field
at bit offset ``8O + field_offset`` and width ``field_width`` (0 to 8),
right-aligned. A rule of width 0 gives the constant *add*. IPv4 uses offset 4,
width 4, shift 2 and add 0. An IPv6 extension header uses offset 8, width 8,
shift 3 and add 8.

Extraction
~~~~~~~~~~

An extract instruction holds a first container *f* and one instruction per
extractor *j* (0 to ``EXTRACTORS`` - 1): a source bit offset *o_j* (9 bits)
from the start of the header, and a width code *c_j* (3 bits). Code 0 means
unused. Code 1 to 7 selects ``WIDTH[c]``, 1 to 32 bits. A width register of 0
also means unused, and values above 32 act as 32.

Extractor *j* takes the field at bit offset ``8O + o_j`` with that width from
the packet, right-aligned and zero-filled to 32 bits, and writes it to
container ``(f + j) mod 16``. Fields come from the packet's 128 bytes, not
from a 64-byte window, so a field that crosses byte 64 of the header returns
packet data. A field aimed at a container outside the tenant's slice (first
to last, inclusive) is not written and sets the metadata's slice bit. An
empty slice (first greater than last) takes no field. A step that ends the
parse by rule 1, 2 or 4 sets no slice bit.

Tables and formats
------------------

Tenant entry
~~~~~~~~~~~~

One entry for each of the 64 tenants, in the tenant table.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - base
     - first transition index of the tenant's region
   * - 11:8
     - size
     - region size, log2 of the number of indices (0 to 8)
   * - 15:12
     - seed
     - hash seed
   * - 23:16
     - state
     - start state
   * - 32:24
     - key_offset
     - first key's bit offset from the start of the header
   * - 37:33
     - key_width
     - first key's width, 0 to 16; larger values act as 16
   * - 41:38
     - length_rule
     - length rule of the first header
   * - 49:42
     - extract
     - extract instruction of the first header
   * - 54:50
     - depth
     - depth limit, the most steps a packet may take (1 to 31), or 0 for
       the limit of 16 steps alone (Parsing, rule 1)
   * - 58:55
     - slice_first
     - first container of the tenant's vector slice
   * - 62:59
     - slice_last
     - last container of the tenant's vector slice
   * - 63
     - final
     - the first header is final

Transition entry
~~~~~~~~~~~~~~~~

256 entries in each of the four banks.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 0
     - valid
     - entry in use
   * - 8:1
     - tag_state
     - state that the entry matches
   * - 24:9
     - tag_key
     - key that the entry matches
   * - 32:25
     - next_state
     - state of the next header
   * - 41:33
     - key_offset
     - next key's bit offset from the start of the next header
   * - 46:42
     - key_width
     - next key's width, 0 to 16; larger values act as 16
   * - 50:47
     - length_rule
     - length rule of the next header
   * - 58:51
     - extract
     - extract instruction of the next header
   * - 59
     - end
     - the next header is final
   * - 63:60
     - reserved
     - write zero

Length rule
~~~~~~~~~~~

Sixteen rules, each one register.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 8:0
     - field_offset
     - bit offset of the length field from the start of the header
   * - 12:9
     - field_width
     - width of the length field, 0 to 8; larger values act as 8
   * - 14:13
     - shift
     - left shift of the field
   * - 22:15
     - add
     - bytes added
   * - 31:23
     - reserved
     - read as zero

Extract instruction
~~~~~~~~~~~~~~~~~~~

256 instructions of 128 bits. ``EXTRACTORS`` is set in the RTL package
(``parser_pkg``) to a value from 2 to 10, and ``ID_CONFIG`` reports it.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 3:0
     - first
     - first container
   * - 4+12j+8 : 4+12j
     - offset *j*
     - source bit offset of extractor *j*
   * - 4+12j+11 : 4+12j+9
     - code *j*
     - width code of extractor *j*
   * - 127 : 4+12E
     - reserved
     - write zero (*E* is ``EXTRACTORS``)

Register map
------------

The AXI4-Lite slave has 16-bit byte addresses and 32-bit data. Every
register is 32 bits wide and word aligned.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x50525331
     - block identifier
   * - 0x0004
     - ``ID_CONFIG``
     - RO
     - ``EXTRACTORS``
     - [3:0] ``EXTRACTORS``
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x1
     - [0] tenant drained, [1] MBIST done, [2] MBIST fail
   * - 0x0010
     - ``CREDIT_LIMIT``
     - RW
     - 0
     - [7:0] most vectors outstanding at stage 0
   * - 0x0014
     - ``CREDIT_OUTSTANDING``
     - RO
     - 0
     - [8:0] vectors sent minus credits returned
   * - 0x0020
     - ``BIST_CTRL``
     - WO
     - 0
     - [0] write 1 to start the march (MBIST mode only)
   * - 0x0024
     - ``BIST_FAIL0``
     - RO
     - 0
     - fail bits of macros 0 to 31
   * - 0x0028
     - ``BIST_FAIL1``
     - RO
     - 0
     - fail bits of macros 32 to 63
   * - 0x002C
     - ``BIST_FAIL2``
     - RO
     - 0
     - [5:0] fail bits of macros 64 to 69
   * - 0x0030 to 0x0038
     - ``STAGE0`` to ``STAGE2``
     - RW
     - 0
     - staging words
   * - 0x0100 + 4r
     - ``LENGTH_RULE[r]``
     - RW
     - 0
     - length rule *r*, 0 to 15
   * - 0x0140 + 4c
     - ``WIDTH[c]``
     - RW
     - 0
     - [5:0] width of code *c*, 1 to 7; ``WIDTH[0]`` reads as zero
   * - 0x1000 + 8t + 4w
     - ``TENANT[t]``
     - WO
     -
     - word *w* (0, 1) of tenant entry *t*
   * - 0x4000 + 0x800 * b + 8x + 4w
     - ``TRANSITION[b][x]``
     - WO
     -
     - word *w* (0, 1) of entry *x* in bank *b*
   * - 0x8000 + 16x + 4w
     - ``EXTRACT[x]``
     - WO
     -
     - word *w* (0 to 3) of extract instruction *x*

Word *w* of an entry holds its bits ``32w+31 : 32w``. A write to any word but
the last of an entry goes to ``STAGE[w]`` and changes no entry. A write to the
last word commits the whole entry in one macro write: the tenant and
transition entries take ``{wdata, STAGE0}``, an extract instruction
``{wdata, STAGE2, STAGE1, STAGE0}``. The staging words are shared by every
table, so the words of one entry must not be interleaved with another's. An
entry therefore changes only at its commit, whatever the order and spacing of
the word writes, and a commit written before its lower words takes the
staging words that stand at that time.

Reads of the entry windows (0x1000 and above) return zero with an OKAY
response: the tables are write-only, since their read ports are busy in every
cycle at the target rate. A write with a byte strobe other than 0xF is
ignored and answered SLVERR. An address outside the map is answered DECERR
for reads and writes, and reads return zero. A write outside the map is
answered DECERR whatever its strobe. A write to a read-only register with a
full strobe is answered OKAY and changes nothing. A read of ``BIST_CTRL``
returns zero with an OKAY response. Address bits 1:0 are not decoded, so an address selects
the word that holds it.

The slave accepts one write and one read at a time. Address and data of a
write may arrive in either order, or together. A read and a write that are
both pending are served in either order.

Tenant drained
~~~~~~~~~~~~~~

``STATUS[0]`` is 1 when every packet whose tenant entry was read before the
most recent commit to the tenant table has left on ``vec_valid``. After a tenant
commit it reads 0 until those packets have left, and with no packet in
flight it stays 1. Software that
reassigns a region must commit the new tenant entry, wait for ``STATUS[0]``
and only then rewrite the released transition indices, because a packet in
flight keeps the context that it fetched.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - tenant lookup and tenant commit to one entry, same cycle
     - the lookup returns the new entry
   * - tenant lookup before or after a tenant commit
     - the old entry before, the new entry after; a packet keeps the entry it
       read for its whole parse
   * - lookup and commit to one transition entry
     - the commit takes one step slot in each lane; a step whose bank read
       comes before that slot sees the old entry, a later one the new
   * - extract instruction read and commit
     - as for transition entries, in the same step slot
   * - header buffer write and read in one lane
     - writes take even cycles and reads odd cycles, so they never meet; a
       beat is readable from the cycle after its write
   * - tenant table read port, four lanes
     - one lookup a cycle, round robin over the lanes with pending requests;
       a lane whose stream has 32 packets awaiting release waits, the others
       go on
   * - reorder entries of one stream
     - 32 a stream; a packet is admitted only with a free entry, and the entry
       is freed when its vector leaves
   * - vector credits
     - counted as above; a credit in a cycle in which a vector is sent
       counts for that vector, so the count is unchanged
   * - length rule or width write during traffic
     - steps that start after the write response see the new value; a step
       in flight during the write may see either value
   * - two AXI writes to one register
     - applied in the order of their responses

The lookups and step slots above are inside the parser. At the ports: a
packet whose first beat is accepted after the write response of a tenant,
transition or extract commit uses the new entry.

Throughput and latency
----------------------

With all four streams sending four-header packets of two beats and credits
returned at once, the parser sends one vector per cycle. A lane takes one
step per cycle over five packets, so a packet of *n* headers holds its
context for *n* steps of five cycles. One commit to a transition bank or
extract instruction costs each lane one step slot. Each write of
``CREDIT_LIMIT``, even of the value in force, holds the release of vectors
for one cycle, so it costs one vector: at full load, one write every 8
cycles gives 0.875 vectors a cycle.

The latency of a packet is counted from the rising edge of ``clk`` at which
its first beat is accepted to the first rising edge at which ``vec_valid``
is high with its vector. For a four-header packet with no other traffic and
a credit available it is at most 37 cycles. A packet of *n* headers (1 to
16) takes at most 37 + 5(*n* - 4) cycles.

Test and MBIST
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``test_mode``
     - in
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1 to shift the chains
   * - ``scan_in[79:0]``
     - in
     - chain inputs: 0 to 63 the lanes (lane *i* has 16i to 16i + 15), 64 to
       71 the merge, 72 to 79 the top
   * - ``scan_out[79:0]``
     - out
     - chain outputs, numbered as the inputs
   * - ``bist_mode``
     - in
     - 1 for MBIST mode, static; changed only in reset
   * - ``bist_done``
     - out
     - the march has ended
   * - ``bist_fail``
     - out
     - some macro failed; valid while ``bist_done`` is high

In MBIST mode the header streams and the vector port are idle
(``hdr<i>_ready`` and ``vec_valid`` low) and the AXI4-Lite slave works. The
march starts in the first cycle after reset and again at each write of 1 to
``BIST_CTRL[0]``. It clears every fail bit, tests all 70 macros in parallel
with March C- over addresses 0 to 255 (a macro with fewer words skips the
addresses beyond its depth), with all-zero and all-one data, and then raises
``bist_done``, which stays high until the next start or reset. It ends within
20,000 cycles. The macros keep the march's last data, so the tables must be
written again before functional use.

.. list-table::
   :header-rows: 1

   * - macro number
     - macro
     - wrapper instance
   * - 15i + 0, 15i + 1
     - lane *i* header buffer, bytes 0 to 31 and bytes 32 to 63 of a beat
     - ``u_lane<i>`` ... ``u_header_low``, ``u_header_high``
   * - 15i + 2 to 15i + 5
     - lane *i* transition banks 0 to 3
     - ``u_lane<i>`` ... ``u_bank0`` to ``u_bank3``
   * - 15i + 6
     - lane *i* extract instructions
     - ``u_lane<i>`` ... ``u_extract``
   * - 15i + 7 to 15i + 14
     - lane *i* vector buffer, containers 0 and 1 to containers 14 and 15
     - ``u_lane<i>`` ... ``u_vector0`` to ``u_vector7``
   * - 60 to 68
     - merge reorder buffer, bits 63:0 to bits 575:512
     - ``u_merge`` ... ``u_reorder0`` to ``u_reorder8``
   * - 69
     - top tenant table
     - ``u_tenant_table``

The wrapper instance names are fixed, and each wrapper names its macro
``u_macro``. The hierarchy between a partition and its wrappers is free, so
a path is written with an ellipsis.

In shift (``test_mode`` 1, ``scan_en`` 1) every macro's enables are held low,
so the macros keep their contents and take no part in the chains. The chains
do not leave their partition.

Partition ports
---------------

Every port between the top and a partition is registered at both ends,
except ``rst_n``. A partition's ``rst_n`` is synchronous and active low,
driven by a distribution register in the top.

parser_lane
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``, ``rst_n``
     - in
     - clock, synchronous reset
   * - ``hdr_valid``, ``hdr_last``, ``hdr_data[511:0]``, ``hdr_tenant[5:0]``,
       ``hdr_length[13:0]``
     - in
     - header stream, straight from the top's pins
   * - ``hdr_ready``
     - out
     - header stream ready, straight to the top's pin
   * - ``tenant_req_valid``, ``tenant_req_tenant[5:0]``
     - out
     - request for a tenant entry, one a packet, at most four outstanding
   * - ``tenant_rsp_valid``, ``tenant_rsp_context[63:0]``,
       ``tenant_rsp_seq[4:0]``
     - in
     - tenant entry and sequence number, in request order
   * - ``cfg_valid``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - register writes broadcast by the top (staging, length rules, widths,
       transition banks, extract instructions)
   * - ``vec_valid``, ``vec_data[511:0]``, ``vec_meta[63:0]``
     - out
     - finished vector to the merge, port bits of the metadata zero
   * - ``vec_credit``
     - in
     - the merge has taken a vector; the lane holds two credits after reset
   * - ``bist_mode``, ``bist_valid``, ``bist_write``, ``bist_addr[7:0]``,
       ``bist_data``, ``bist_clear``
     - in
     - MBIST fabric
   * - ``bist_fail[14:0]``
     - out
     - fail bits of the lane's macros, numbered as above less 15i
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - in
     - scan
   * - ``scan_out[15:0]``
     - out
     - scan

parser_merge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``, ``rst_n``
     - in
     - clock, synchronous reset
   * - ``lane<i>_valid``, ``lane<i>_data[511:0]``, ``lane<i>_meta[63:0]``
     - in
     - finished vector from lane *i* (0 to 3)
   * - ``lane<i>_credit``
     - out
     - a vector of lane *i* has been taken
   * - ``vec_valid``, ``vec_data[511:0]``, ``vec_meta[63:0]``
     - out
     - vector out, straight to the top's pins
   * - ``vec_credit``
     - in
     - credit return, straight from the top's pin
   * - ``free_valid``, ``free_port[1:0]``
     - out
     - a reorder entry of that stream was freed (a vector left)
   * - ``cfg_valid``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - register writes broadcast by the top (``CREDIT_LIMIT``)
   * - ``cfg_outstanding[8:0]``
     - out
     - ``CREDIT_OUTSTANDING``
   * - ``bist_mode``, ``bist_valid``, ``bist_write``, ``bist_addr[7:0]``,
       ``bist_data``, ``bist_clear``
     - in
     - MBIST fabric
   * - ``bist_fail[8:0]``
     - out
     - fail bits of the reorder macros, numbered as above less 60
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     - in
     - scan
   * - ``scan_out[7:0]``
     - out
     - scan

MBIST fabric
~~~~~~~~~~~~

The controller sends one operation a cycle to every collar. ``bist_valid``
marks an operation on word ``bist_addr``: a write of ``bist_data`` to every
bit when ``bist_write`` is 1, else a read expected to return ``bist_data`` in
every bit. A collar ignores an operation whose address lies beyond its macro's last
word. ``bist_clear`` clears the fail bits. A fail bit is set by a
read whose data differs from the expected value in any bit, and holds until
the next clear or reset. The fabric is registered at the top's outputs, at
the partition's inputs and once more before the collars.
