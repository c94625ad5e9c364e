Interface specification
=======================

The translation sharer directory (``tsd_top``) records, for each translation
that a core may hold in its TLB, which of the 64 cores hold it. An
invalidation by address is then multicast only to those cores. This document
gives everything that is seen at the ports and registers of ``tsd_top`` and of
the hardened slice ``tsd_slice``. The testbench and the reference model are
written from it. Sizes and their derivation are in the plan.

Conventions
-----------

* All bit numbers are little endian. A field ``[a:b]`` of a word holds its
  least significant bit at ``b``.
* "Cycle" means a rising edge of ``core_clk`` unless ``fab_clk`` is named.
* A pulse is one cycle high. A credit pulse returns exactly one buffer entry.
* Reserved fields are driven as zero and ignored on input.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 1.176 ns (850 MHz) in ``func``, 10 ns in ``shift``
   * - ``fab_clk``
     - in
     -
     - fabric clock, 2.5 ns (400 MHz), asynchronous to ``core_clk``; 10 ns in ``shift``
   * - ``core_rst_n``
     - in
     - async
     - core domain reset, active low, asserted asynchronously
   * - ``fab_rst_n``
     - in
     - async
     - fabric domain reset, active low, asserted asynchronously
   * - ``req0_valid``, ``req0_data[127:0]``
     - in
     - core
     - request port 0, one word per cycle while ``req0_valid`` is high
   * - ``req0_credit``
     - out
     - core
     - credit pulse for request port 0
   * - ``req1_valid``, ``req1_data[127:0]``, ``req1_credit``
     - in, in, out
     - core
     - request port 1, as port 0
   * - ``ack_valid``, ``ack_data[31:0]``
     - in
     - core
     - acknowledgment port, two records per word
   * - ``ack_credit``
     - out
     - core
     - credit pulse for the acknowledgment port
   * - ``mc0_valid``, ``mc0_data[191:0]``
     - out
     - core
     - multicast port 0; ``[191:128]`` is the core mask, ``[127:0]`` the payload
   * - ``mc0_credit``
     - in
     - core
     - credit pulse from the mesh stop for multicast port 0
   * - ``mc1_valid``, ``mc1_data[191:0]``, ``mc1_credit``
     - out, out, in
     - core
     - multicast port 1, as port 0
   * - ``cpl_valid``, ``cpl_data[31:0]``
     - out
     - core
     - completion port, two records per word
   * - ``cpl_credit``
     - in
     - core
     - credit pulse from the mesh stop for the completion port
   * - ``dir_ready``
     - out
     - core
     - registered; high when the directory's links are up (see Link start-up)
   * - ``mesh_ready``
     - in
     - core
     - registered in the mesh stop; high when the mesh stop's links are up
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - both
     - scan shift enable; held low in ``func``
   * - ``scan_in[72:0]``, ``scan_out[72:0]``
     - in, out
     - both
     - scan chains; chains 0 to 63 run through the slices (eight per slice,
       slice ``k`` owns chains ``8k`` to ``8k+7``), 64 to 71 through the
       top's core domain and 72 through the fabric domain. The RTL ties
       ``scan_out`` low; the chains are stitched in the layout.

Slice ports
-----------

``tsd_slice`` is one hardened partition, instantiated as ``u_slice0`` to
``u_slice7``. All its ports are on ``core_clk``. Every input and output is
registered at the slice boundary.

.. list-table::
   :header-rows: 1
   :widths: 28 6 66

   * - port
     - dir
     - meaning
   * - ``core_clk``
     - in
     - core clock
   * - ``core_rst_n``
     - in
     - synchronous reset from the top, active low; registered once in the slice
   * - ``req_valid``, ``req_data[92:0]``
     - in
     - request link: the request word's bits ``[92:0]``
   * - ``req_credit``
     - out
     - credit pulse, one per input queue entry freed
   * - ``mc_valid``, ``mc_data[141:0]``
     - out
     - multicast link (slice multicast word below)
   * - ``mc_credit``
     - in
     - credit pulse from the top's staging buffer
   * - ``ack_valid``, ``ack_data[31:0]``
     - in
     - acknowledgment link, two records in the acknowledgment record format;
       the slice field and the epoch are ignored. No credit: the slice
       accepts a word every cycle.
   * - ``cpl_valid``, ``cpl_data[15:0]``
     - out
     - completion link, one completion record
   * - ``cpl_credit``
     - in
     - credit pulse from the top's completion merge
   * - ``cfg_in[34:0]``, ``cfg_out[34:0]``
     - in, out
     - configuration ring word in and out (ring word format)
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan; ``scan_out`` is tied low in the RTL

Request word
------------

A request word is 128 bits. The top passes bits ``[92:0]`` unchanged to the
slice that the hash selects.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[2:0]``
     - opcode
     - 1 fill, 2 eviction hint, 3 invalidation by address, 4 invalidation by
       ASID, 5 invalidation by VMID; 0, 6 and 7 are refused
   * - ``[8:3]``
     - core
     - requesting core (fill, hint); ignored for invalidations
   * - ``[10:9]``
     - size
     - page size of the mapping: 0 4 KiB, 1 2 MiB, 2 1 GiB, 3 unknown
       (only legal for invalidation by address)
   * - ``[46:11]``
     - vpn
     - virtual page number, address bits ``[47:12]``
   * - ``[62:47]``
     - asid
     - address space identifier
   * - ``[78:63]``
     - vmid
     - virtual machine identifier
   * - ``[92:79]``
     - txn
     - transaction number, returned in the completion
   * - ``[127:93]``
     - reserved
     -

Page number, slice and set
~~~~~~~~~~~~~~~~~~~~~~~~~~

The page number ``page[35:0]`` is the vpn aligned to the request's size:
``vpn`` for 4 KiB, ``{9'b0, vpn[35:9]}`` for 2 MiB and ``{18'b0, vpn[35:18]}``
for 1 GiB. Low vpn bits below the page size are ignored.

* slice ``= page[2:0] ^ page[5:3] ^ ... ^ page[35:33]`` (XOR of the twelve
  3-bit groups)
* set index ``= page[7:0] ^ page[15:8] ^ page[23:16] ^ page[31:24] ^ {page[35:32], page[35:32]} ^ {page[8], 7'b0}``
* stored tag ``= page[35:8]``

The page number is recovered from the tag and set index as
``page[7:0] = set ^ tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ {tag[27:24], tag[27:24]} ^ {tag[0], 7'b0}``.

Each page bit enters the slice number once, so the XOR of its three bits is
the parity of the page number, and a bit that enters the set index once adds
to that index's parity alike. ``page[8]`` (set bits 0 and 7) and
``page[35:32]`` enter the set index twice. ``page[8]`` varies at every page
size and in every region, so the slice number and the set index are
independent whenever ``page[17:0]`` vary: all 2,048 slice and set pairs occur
for 4 KiB, 2 MiB and 1 GiB pages and among the 4 KiB pages of one 16 TiB
region (``page[35:32]`` fixed).

Fills, hints and invalidations carry the size of the page mapping, never the
size of a split TLB entry. A core that holds pieces of a larger mapping is
recorded against the mapping.

Tag and sharer words
--------------------

Each slice has 256 sets of 4 ways. Way ``w`` of set ``s`` is word ``s`` of the
tag SRAM ``u_tag_w`` and of the sharer SRAM ``u_sharer_w``.

.. list-table::
   :header-rows: 1

   * - tag bits
     - field
   * - ``[27:0]``
     - page tag (``page[35:8]``)
   * - ``[43:28]``
     - asid
   * - ``[59:44]``
     - vmid
   * - ``[61:60]``
     - size (0, 1 or 2)
   * - ``[62]``
     - valid
   * - ``[63]``
     - parity: even parity over ``[63:0]``

A way hits when it is valid, has good parity and matches page tag, asid, vmid
and size. A sharer word has bit ``c`` set when core ``c`` may hold the
translation.

Multicast word
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[191:128]``
     - mask
     - one bit per core that must act on the word
   * - ``[2:0]``
     - opcode
     - 3 invalidate by address, 4 by ASID, 5 by VMID, 6 invalidate all
       translations
   * - ``[4:3]``
     - size
     - page size (opcode 3); 3 for an unknown size
   * - ``[40:5]``
     - vpn
     - address bits ``[47:12]`` of the page base (opcode 3, size 0 to 2),
       or the request's vpn (size 3)
   * - ``[56:41]``
     - asid
     - opcodes 3 and 4
   * - ``[72:57]``
     - vmid
     - opcodes 3, 4 and 5
   * - ``[77:73]``
     - entry
     - pending entry 0 to 23, or tracker entry 24 to 31
   * - ``[80:78]``
     - slice
     - slice number; zero for tracker entries, seven for the start-up flush
   * - ``[81]``
     - epoch
     - current epoch
   * - ``[127:82]``
     - reserved
     -

Fields that the table does not list for an opcode are free.

The acknowledgment tag of a word is ``{epoch, slice, entry}`` (bits
``[81:73]``). Each core in the mask acts on the word and then returns one
acknowledgment for that tag through the mesh stop. A core acts on an
invalidate-all word by dropping every TLB entry.

The slice's multicast link carries ``mc_data[141:0]`` as
``{mask[63:0], payload[77:0]}``, with payload bits as above up to the entry
field. The top inserts the slice number and epoch.

Acknowledgment record
---------------------

``ack_data[15:0]`` is record 0 and ``ack_data[31:16]`` record 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[4:0]``
     - entry
   * - ``[7:5]``
     - slice
   * - ``[8]``
     - epoch
   * - ``[15:9]``
     - count of acknowledging cores, 1 to 64; zero marks an empty record

For entries 24 to 31 the slice field is ignored.

The mesh stop merges acknowledgments that carry one tag, so a record can
count many cores. Both records of one word may carry the same tag; both are
applied. Either record may be empty, and the two are applied independently,
so a word whose record 0 is empty applies its record 1. A word with both
records empty changes nothing. Every word costs one credit whatever its
records hold, and its credit is returned.

Completion record
-----------------

``cpl_data[15:0]`` is record 0 and ``cpl_data[31:16]`` record 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[13:0]``
     - txn of the request
   * - ``[15:14]``
     - status: 0 empty record, 1 invalidation complete, 2 fill recorded,
       3 request refused

A completion word is sent when at least one record is not empty. Record 0 is
filled first.

While ``cpl_valid`` is low, ``cpl_data`` holds the last word sent since
``dir_ready`` rose, and the slice's ``cpl_data`` holds the last record sent
since the slice left reset. Neither is reset, so each may change as a reset
begins and is unknown until the first word after it.

Links and credits
-----------------

Every port that carries words is credit based. A sender holds a credit count,
which is zero out of reset. It sends a word only while the count is above
zero, and each word sent costs one credit. A receiver returns one credit
pulse for each buffer entry that it frees.

.. list-table::
   :header-rows: 1

   * - link
     - receiver
     - depth
   * - request port 0 and 1
     - directory
     - 8 words each
   * - acknowledgment port
     - directory
     - 4 words
   * - multicast port 0 and 1
     - mesh stop
     - 1 to 15 words (the mesh stop's choice)
   * - completion port
     - mesh stop
     - 1 to 15 words

A sender never holds more than 15 credits.

Inside the directory the slice links are credited in the same way. The
slice's input queue holds 4 words, and the top's staging buffers hold 2
multicast words and 2 completion records per slice. After reset each
receiver returns its depth, one credit per cycle: the slice once its
start-up clear is done, the top at once. Acknowledgments into a slice are
not credited.

The top returns a staging credit in the cycle after the word or record
leaves its staging buffer, and a slice can spend a credit in the cycle in
which the pulse is in its pin register. A slice output link then closes its
credit loop in four cycles. The word spends one cycle in the slice's output
register and one in the top's input register, and its credit one in the
top's credit register and one in the slice's pin register. Two staging
entries therefore carry one word every two cycles, the slice rate.

Link start-up
~~~~~~~~~~~~~

Each end drives a registered ready signal: ``dir_ready`` from the directory
and ``mesh_ready`` from the mesh stop. The rules are:

* While its peer's ready is low, a sender holds zero credits and sends
  nothing, and a receiver returns no credit. The directory keeps this rule
  from the edge at which a fall of ``mesh_ready`` acts (see Resets).
* A receiver returns its whole depth, one credit per cycle, starting once it
  sees its peer's ready high.
* The mesh stop discards every acknowledgment that it holds or receives while
  ``dir_ready`` is low.
* The directory drops a request word that arrives while ``dir_ready`` is
  low. The word is not served, sends no completion and returns no credit.

``dir_ready`` is low from the edge at which a core-domain reset acts (see
Resets) until 512 cycles after the reset ends, the quiet time. When a reset
begins in the last edges of the quiet time, ``dir_ready`` still rises, and
it falls when the reset acts. The mesh stop must deliver every
acknowledgment within 500 cycles of the multicast word that asked for it, so
acknowledgments from before a reset are discarded in the quiet time.

After ``dir_ready`` rises the directory first completes its own start-up
flush (see Resets). Only then does it return its request credits, eight on
each request port. Acknowledgment credits are returned as soon as
``dir_ready`` rises, so that the flush can be acknowledged.

Requests
--------

Routing and order
~~~~~~~~~~~~~~~~~

Each request port holds an 8-word buffer. The hash router takes up to one
word from each port's buffer head per cycle and writes it into the dispatch
queue of its slice (4 words per slice, two writes per cycle). Two words for
one slice in one cycle are both taken; port 0's word is ordered first.

Requests from one port to one slice keep their order through the slice's
input queue. Requests from different ports are ordered only within a cycle,
as above. A core must therefore send all its fills and eviction hints on one
port, port ``core[0]``. An invalidation may use either port; the requester
sees its effect only through its completion.

An invalidation by ASID or VMID, and an invalidation by address of unknown
size, go to the tracker instead of a slice. The tracker is not ordered against
the slices.

Refused requests
~~~~~~~~~~~~~~~~

Opcodes 0, 6 and 7, and a fill or hint with size 3, are refused. A refused
request is dropped and completes with status 3.

Fill
~~~~

A fill records its core as a sharer of the translation.

* Hit: the core's bit is set in the way's sharer word, the way becomes most
  recently used, and the fill completes with status 2.
* Miss with a free way: the lowest invalid way takes the tag, with only the
  core's bit set. It completes with status 2.
* Miss in a full set: the pseudo-LRU victim way is replaced as above and the
  fill completes with status 2. The victim's holders get an invalidation by
  address of the victim's translation, counted in the fill's reserved pending
  entry. That invalidation completes inside the slice and sends no
  completion record. The fill's completion waits neither for the victim's
  multicast word nor for its acknowledgments.

A core may use a translation only after its fill has completed and a second
read of the page table entry finds it unchanged. An invalidation for that
translation that reaches the core between the fill request and the fill
completion cancels it.

Each set keeps three pseudo-LRU bits ``b[2:0]``, zero after reset. The victim
of a full set is way ``b[1]`` when ``b[0]`` is 0, else way ``2 + b[2]``.
Only a fill changes the bits, for the way ``w`` that it hits or takes:
``b[0]`` becomes 1 for ways 0 and 1 and 0 for ways 2 and 3; way 0 sets
``b[1]`` and way 1 clears it; way 2 sets ``b[2]`` and way 3 clears it. The
other bits keep their value. Invalidations and hints leave the bits alone.

Eviction hint
~~~~~~~~~~~~~

A hint clears the core's bit in a hit way. When no sharer is left the way is
made invalid. A miss changes nothing. A hint sends no completion. A core may
send a hint only after it has dropped its last TLB entry of that mapping. A
fill that has not completed counts as an entry of its mapping, so a core
sends no hint for a mapping while a fill of it is outstanding. Otherwise the
hint can clear the bit that the fill has just set, and the fill then
completes with nobody recorded.

Invalidation by address
~~~~~~~~~~~~~~~~~~~~~~~

* Hit: the way is made invalid and a multicast word goes to the way's
  sharers, counted in the request's pending entry. When the count of
  acknowledging cores reaches the number of bits in the mask, the
  invalidation completes with status 1 and the entry is freed.
* Miss: it completes with status 1 at once.

Invalidation by ASID, by VMID, and of unknown size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker takes these without a lookup. It sends a multicast word with all
64 mask bits set (opcode 4, 5, or 3 with size 3), counts 64 acknowledgments
and completes with status 1. The tracker has 8 entries, 24 to 31, and a
request may take any free one. A request that finds the tracker full waits at
the head of its port. Directory entries are not changed, so sharers may be
over-recorded afterwards, which only costs extra invalidations.

Slice rate
~~~~~~~~~~

A slice accepts at most one request every two cycles, since each request
reads and then writes its single-port SRAMs. It sustains that rate while its
output links have credit.

Pending table and parking
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has ``PENDING_ENTRIES`` pending entries (24, accepted from 8 to 24). Every fill, hint and
invalidation by address reserves one entry when it is accepted in S0. A
request whose slice has no free entry waits in the slice's input queue.
The choice among free entries is left to the slice. The entry is seen only
in the tag of a multicast word, where it is below ``PENDING_ENTRIES`` and
differs from that of every other word of the slice still waiting for
acknowledgments.

An entry is pending from the multicast that it counts until its count is
complete. A request is parked when, at S0, its set matches a pending entry, a
parked request, or a request in S1 or S2, and it is a fill or an invalidation
by address. A parked request stays in its reserved entry. The parked requests
of one set replay in arrival order, ahead of new requests, once nothing older
for that set is pending or in flight. When parked requests of several sets can
replay, the order between the sets is free. Hints are never parked: a hint
that passes a parked fill of the same core can only leave that core
over-recorded.

Because of parking, a completion of an invalidation means that every core
recorded for that translation before the invalidation was accepted has
acknowledged it.

Order is free between requests to different sets, and between the slices and
the tracker. Multicast words of different tags may leave on either port in
any order. Completion records may come in any order.

Acknowledgments
~~~~~~~~~~~~~~~

The acknowledgment router applies up to two records per cycle. A record whose
epoch is not the current one is dropped and counted in ``ACK_STALE``. A
slice drops, and counts, a record that names a free or parked entry, or whose
count would take the entry past the number of cores in its mask; the entry
then completes. An entry at or above ``PENDING_ENTRIES`` counts as free. A
tracker entry drops and counts such records alike.

Tag parity errors
~~~~~~~~~~~~~~~~~

A way whose tag fails parity is failed. A request that finds failed ways in
its set makes them invalid, and its multicast word becomes invalidate-all
(opcode 6) with the failed ways' sharers added to its mask:

* an invalidation by address sends that word in place of its own, and
  completes when all have acknowledged, even if it otherwise missed;
* a fill or hint sends it as a victim invalidation in its reserved entry,
  which completes inside the slice; a failed way is the fill's victim before
  any pseudo-LRU choice.

A word whose mask is empty is not sent. Each failed way is counted in the
slice's ``PARITY_ERRORS`` register, whether or not a word is sent.

Epoch
-----

The epoch is one bit, kept in the top's core domain. It is carried in every
multicast and acknowledgment tag.

* A core-domain reset during which the fabric domain is seen in reset, in
  any cycle, sets the epoch to 0. This is the power-on case, which also
  defines the epoch from a four-state start.
* A core-domain reset during which the fabric domain is never seen in reset
  toggles the epoch exactly once, whatever the reset's length.
* The epoch holds its value while the core domain is out of reset.

The fabric domain's reset state reaches the core domain through a two-stage
synchronizer. With both resets at their minimum length the epoch is 0 after
reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - every register of the core domain but the epoch, and the directory
       (all tag words are written invalid after release)
   * - ``fab_rst_n``
     - 8 ``fab_clk`` cycles
     - the AHB-Lite slave's state; held address and data are kept

The core domain is also reset while ``mesh_ready`` is low, since a reset of
the mesh stop alone loses acknowledgments and credits. A fall of
``mesh_ready`` is handled exactly as an assertion of ``core_rst_n`` that lasts
until ``mesh_ready`` rises, and at least 16 cycles. The directory acts on a
fall of ``mesh_ready`` at the fourth ``core_clk`` edge after it, as on
``core_rst_n``. Until then it may still send words and return credits, which
the mesh stop discards. At a core-domain reset every requester abandons its
outstanding fills and invalidations, since their completions may be lost.
It reissues them with new transaction numbers and ignores any completion of
an abandoned one.

After the core domain leaves reset:

#. ``dir_ready`` stays low for the 512-cycle quiet time. Meanwhile every slice
   writes all 256 sets of all eight SRAMs with invalid tags and empty sharer
   words, and the pseudo-LRU bits are zero.
#. ``dir_ready`` rises. The mesh stop returns its multicast and completion
   credits, the directory returns its acknowledgment credits.
#. The tracker sends one invalidate-all word (opcode 6) to all 64 cores with
   tag entry 31, slice 7, and waits for 64 acknowledgments. This flush
   removes every translation that a core may hold while the directory has
   forgotten it.
#. The directory returns eight credits on each request port, one per cycle.

A reset of the fabric domain alone changes nothing in the core domain. A
reset of the core domain alone makes AHB-Lite accesses that need it end with
an error response (see Registers).

Each reset is taken through a synchronizer, so inside the directory it ends
on the third rising edge of its clock after the port rises. The AHB-Lite
slave and the register crossing are therefore out of reset from the fourth
rising edge of ``fab_clk`` after ``fab_rst_n`` rises, or the fifth when the
synchronizer's first stage resolves late. A reset acts inside at the fourth
rising edge of its clock after the port falls (the fifth when the first
stage resolves late). Until then the directory runs on. The slices take the
core reset one edge later still, since they register it once more.

The master may start a transfer at any edge after ``fab_rst_n`` rises. An
address phase that comes before the slave is out of reset is taken, and
``ahb_hreadyout`` is held low in its data phase until the slave is out of
reset. The transfer then ends as it would at any other time, with the ERROR
response for a core-domain register while the core domain is in reset. Such
a transfer sees at most two more wait states than usual, or three when the
first stage resolves late. Should ``fab_rst_n`` fall again before the slave
is out of reset, the waiting transfer is dropped along with the master's own
state, and ``ahb_hreadyout`` rises.

While ``fab_rst_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low,
as AHB-Lite requires. The port level forces both through one gate each, so
they hold from the moment ``fab_rst_n`` falls, and from the start of the
first reset whatever state the flops start in. A transfer in progress when
``fab_rst_n`` falls is abandoned. The slave's state is reset at the fourth
rising edge of ``fab_clk`` after the fall, so a core-domain write taken just
before the fall may still reach its register. The master must keep
``ahb_htrans`` IDLE while ``fab_rst_n`` is low.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]`` and takes 32-bit accesses only
(``ahb_hsize`` 2). Bursts are served beat by beat. ``ahb_hprot`` and
``ahb_hmastlock`` are ignored. An access with another size, to an address
not listed, or to a core-domain register while the core domain is in reset,
is refused with the two-cycle ERROR response, which follows one OKAY wait
state. A core-domain access under way when the core domain enters reset
also ends with the ERROR response. A read of ``RING_CMD`` returns zero and
sends nothing on the ring. A write to a read-only register is ignored and
ends OKAY. While ``fab_rst_n`` is high, ``ahb_hrdata`` changes only at the
edge that raises ``ahb_hreadyout`` to end a read, and holds its value
otherwise. While ``fab_rst_n`` is low it is undefined, since a read
abandoned at the fall may still load it (see Resets).

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - contents
   * - ``0x000``
     - ``ID``
     - fabric
     - RO
     - ``0x75D0_0001``
   * - ``0x004``
     - ``STATUS``
     - fabric
     - RO
     - bit 0 core domain out of reset (synchronized)
   * - ``0x010``
     - ``RING_CMD``
     - core
     - WO
     - ``[31:0]`` a command word sent on the configuration ring; the write
       completes when the word has come back round the ring
   * - ``0x014``
     - ``RING_RESULT``
     - core
     - RO
     - the command word as it came back, with accept and error bits
   * - ``0x018``
     - ``ACK_STALE``
     - core
     - RO
     - acknowledgment records dropped for their epoch (16 bits, saturating)
   * - ``0x01C``
     - ``DIR_STATUS``
     - core
     - RO
     - bit 0 epoch, bit 1 flush done, bit 2 ``dir_ready``, bits ``[11:8]``
       tracker entries in use, bits ``[31:16]`` tracker drops (saturating)

An access that is not refused ends OKAY after these wait states:

.. list-table::
   :header-rows: 1

   * - access
     - ``func`` (``core_clk`` at 850 MHz or 1 GHz)
     - ``shift``
   * - ``ID`` or ``STATUS``
     - 1
     - 1
   * - read of a core-domain register, write of a read-only one
     - 6 to 8
     - 8 to 11
   * - write of ``RING_CMD``
     - 13 to 17
     - 27 to 30

A core-domain access crosses to ``core_clk`` and back through a handshake.
The bounds hold when its address phase comes at least three ``fab_clk``
cycles (six in ``shift``) after the previous core-domain access ended. An
access that comes sooner first waits for the handshake to return to idle,
which adds up to three wait states (six in ``shift``).

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring runs from the configuration master in the top through slices 0 to 7
and back. It uses the PipelineBus word of "The Readout Bus of the ATLAS
Level-1 Calorimeter Trigger Pre-Processor" (section 3, PipelineBus
protocol): 35 bits, ``[34]`` parity (even over ``[34:0]``), ``[33:32]`` type
(0 empty slot, 1 command, 2 data, 3 illegal), ``[31:0]`` data. A command word
holds ``[31:26]`` address, ``[25:18]`` token, ``[17]`` accept, ``[16]``
error, ``[15:0]`` argument.

Each slice registers the ring word at its input pin and again at its
output, so a word spends two cycles in each slice and comes back about 17
cycles after it left. The exact count is free. A slice that receives a word with
bad parity or an illegal type passes on a command word with the error bit
set, argument ``0xE001``, and good parity.

.. list-table::
   :header-rows: 1

   * - token
     - command
     - a slice that matches the address
   * - ``0x01``
     - enumerate
     - every slice, whatever the word's address, takes the argument's low six
       bits as its address, sets accept and passes the argument plus one
   * - ``0x10 + r``
     - read register ``r``
     - puts the register into the argument, sets accept
   * - ``0x20 + r``
     - write register ``r``
     - takes the argument, sets accept

A command whose error bit is set, a token that the table does not give, a
token for a register that the slice lacks, and a write to a read-only
register pass unchanged, and the slice does not set accept. The error word
for bad parity or an illegal type keeps bits ``[31:17]`` of the word
received.

Address 63 matches every slice (a broadcast). Out of reset every slice has
address 63. Slice registers:

.. list-table::
   :header-rows: 1

   * - r
     - name
     - access
     - contents
   * - 0
     - ``ACK_DROPS``
     - RO
     - acknowledgment records dropped by the slice (16 bits, saturating at
       ``0xFFFF``)
   * - 1
     - ``PARITY_ERRORS``
     - RO
     - failed ways found (16 bits, saturating at ``0xFFFF``)
   * - 2
     - ``PENDING_USED``
     - RO
     - pending entries that are not free: reserved by a request in S0 to S2,
       parked, waiting for acknowledgments, or waiting for its completion to
       leave
   * - 3
     - ``ERROR_INJECT``
     - RW
     - bit 0: the next tag word written by a fill that takes a way, or by a
       request that makes a way invalid (the lowest such way), is written
       with its parity bit inverted, then the bit clears. A fill that hits
       writes no tag word, and the start-up clear's writes do not take the
       injection.

RTL freeze
----------

The RTL that this specification describes was frozen at commit 85a7104. The
changes after freeze, the outlines at freeze and the rule for later changes
are in the plan (section RTL freeze and outline).
