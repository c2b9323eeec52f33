Nanton-ATU interface
====================

Nanton-ATU translates the addresses of one GPU link. The device sends a
translation request with a 20-bit PASID and a 48-bit virtual address, and the
agent answers with the 4 KB physical frame that holds the address, the size of
the page that maps it and its permissions. This document gives everything
that is visible at the ports and in the registers. A testbench can be written
from it alone.

All times are in cycles of ``core_clk`` unless a ring cycle is named. A
transfer on a valid/ready channel happens at a rising edge where both are
high. A bit range ``[a:b]`` names bits of the port vector. Reserved fields
are driven as 0 by the agent and ignored on input. The data of an output
channel is meaningful only while its valid is high. Once an output's valid is
high, it and its data hold until the transfer. Only a core reset withdraws
them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.1 GHz (0.909 ns). Every port except the ring ports is synchronous to it.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous. Minimum low time 100 ns.
   * - ``ring_clk``
     - in
     - 100 MHz, asynchronous to ``core_clk``. The ring ports are synchronous to it.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous. Minimum low time 100 ns.
   * - ``scan_en``, ``test_mode``
     - in
     - Held at 0 in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16 scan chains, used only with ``test_mode`` at 1.

Both resets may be asserted at any time. A reset that is asserted for less
than its minimum time has no defined effect. The 100 ns minimum covers ten
ring cycles, which clear the four-stage reset synchronizers in both clock
domains and the register handshake between them. Both clocks must run while
either reset is asserted.

Reset of both domains
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``ring_rst_n`` low together for at least 100 ns is a full
reset. An overlap of less than 50 ns is taken as a core reset alone and a ring
reset alone. The reset sources must never overlap the two resets for between
50 and 100 ns, because the agent may then take either kind and the host and
device cannot know which. A full reset returns every register to its reset
value, sets the reset generation to 0 and forgets every outstanding host read
and device invalidation. The host and the device must be reset with the agent.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset alone clears the core domain. Every request, completion, walk
and invalidation in flight inside the agent is lost, and no completion and no
done is ever sent for it. The configuration registers and counters return to
their reset values, so ``CTRL.enable`` is 0 and the PASID table base must be
written again. The reset generation flips when the reset ends.

A host read or a device invalidation that was outstanding when the reset
began stays outstanding. This includes one that the agent sent in the first
cycles of the reset, and a response or acknowledgment that it accepted then is
still matched against its tag or index. The agent never reuses its tag or queue index until
the old response or acknowledgment has arrived, and then drops it and counts
it. The host and device must therefore still answer every read and
invalidation that they accepted.

After the reset ends, the agent writes every translation cache and walk
cache set invalid, which takes 256 cycles. ``dev_ack_ready`` rises 261 cycles
after ``core_rst_n`` rises, one more or less with the phase of the release
(four cycles for the synchronizer, 256 for the sweep and one to register its
end), and ``host_rsp_ready`` rises one cycle after it. ``host_inv_ready``
rises in the same cycle as ``host_rsp_ready``, unless queue index 0 is still
at the device, in which case it waits for that index's acknowledgment and
rises a few cycles after it has arrived.
``dev_link_up`` then rises once software has set ``CTRL.enable``. Until then
the agent accepts nothing on any port, as the table below shows, and the ring
node answers every access to it with a retry status.

The reset reaches the logic three cycles after ``core_rst_n`` falls. Transfers
in those cycles are handled as this section describes, and from the fourth
edge on the ports are as the table shows.

.. list-table::
   :header-rows: 1

   * - Port
     - During a core reset and until the sweep ends
     - Afterwards
   * - ``dev_req_*``
     - ignored, no credit returned
     - credits returned after ``dev_link_up`` rises
   * - ``dev_cpl_*``
     - ``dev_cpl_valid`` low, credits ignored
     - completions after ``dev_link_up`` rises
   * - ``dev_inv_valid``, ``host_done_valid``, ``host_rd_valid``
     - low
     - normal
   * - ``dev_ack_ready``, ``host_rsp_ready``, ``host_inv_ready``
     - low
     - normal
   * - ring node
     - retry status
     - normal

The host should send again each invalidation that has no done when it resets
the core, because the queued ones are lost. The swept caches hold no old
translation afterwards.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset alone clears the ring node and both sides of its handshake with
the core. A register access that is under way may complete or not, and its
response is lost. The core domain goes on working, the configuration keeps
its values and the reset generation does not change. The node leaves reset
four ring cycles after ``ring_rst_n`` rises. A packet that arrives before
then is lost, so the ring master must wait at least eight ring cycles after
the reset before it sends a packet to this node.

Reset generation
~~~~~~~~~~~~~~~~

The agent keeps a one-bit reset generation. It is 0 after a full reset and
flips at the end of every core reset alone. It is sent in bit 8 of every host
read tag and in bit 5 of every device invalidation. A host response or a
device acknowledgment is dropped and counted when its tag or index is not
outstanding, when it was sent before the last core reset, or when its
generation differs from the current one.

Device link
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``dev_link_up``
     - out
     - 1
     - High once the reset and the sweep are over and ``CTRL.enable`` is 1
   * - ``dev_req_valid``, ``dev_req_data``
     - in
     - 1, 128
     - Translation request, one per cycle at most, one credit each
   * - ``dev_req_credit``
     - out
     - 1
     - One request credit returned in each cycle that it is high
   * - ``dev_cpl_valid``, ``dev_cpl_data``
     - out
     - 1, 128
     - Completion, one per cycle at most, one credit each
   * - ``dev_cpl_credit``
     - in
     - 1
     - One completion credit granted in each cycle that it is high
   * - ``dev_inv_valid``, ``dev_inv_ready``, ``dev_inv_data``
     - out, in, out
     - 1, 1, 96
     - Invalidation to the device
   * - ``dev_ack_valid``, ``dev_ack_ready``, ``dev_ack_data``
     - in, out, in
     - 1, 1, 32
     - Acknowledgment from the device

``dev_link_up`` falls within eight cycles of ``core_rst_n`` falling and rises
in the cycle after the sweep has ended with ``CTRL.enable`` at 1. Clearing
``CTRL.enable`` later does not take the link down. Only a core reset does.

While ``dev_link_up`` is low the device must not send requests or grant
completion credits. When it rises, the device holds no request credits and
the agent holds no completion credits. The agent then returns 16 request
credits, one per cycle, the first two cycles after ``dev_link_up`` is first
high, and the device grants its completion credits. The agent counts up to
255 completion credits, and the device must never grant more than that.

The agent returns a request credit when the request leaves its 16-entry
request buffer for the lookup pipeline. Every accepted request gets exactly
one completion with its tag. Completions can leave in a different order from
the requests.

Device request
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``tag``
     - Returned in the completion. Opaque to the agent.
   * - 35:16
     - ``pasid``
     - Process address space ID
   * - 83:36
     - ``va``
     - Virtual address bits 47 to 0. Bits 11 to 0 are ignored.
   * - 84
     - ``read``
     - Read access requested
   * - 85
     - ``write``
     - Write access requested
   * - 86
     - ``exec``
     - Execute access requested
   * - 127:87
     - reserved
     -

Device completion
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``tag``
     - The request's tag
   * - 19:16
     - ``status``
     - Outcome, as in the table below
   * - 59:20
     - ``ppn``
     - Physical address bits 51 to 12 of the 4 KB frame that holds ``va``
   * - 61:60
     - ``size``
     - Page size: 0 for 4 KB, 1 for 2 MB, 2 for 1 GB
   * - 62
     - ``read``
     - The page allows reads
   * - 63
     - ``write``
     - The page allows writes
   * - 64
     - ``exec``
     - The page allows execution
   * - 65
     - ``hit``
     - 1 when the translation cache served the request
   * - 127:66
     - reserved
     -

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
     - ``ppn``, ``size`` and permissions
   * - 0
     - OK
     - The page is mapped and allows every requested access
     - valid
   * - 1
     - TRANSLATION_FAULT
     - The PASID entry is not valid, or a PTE is not present
     - 0
   * - 2
     - PERMISSION_FAULT
     - The page is mapped, but a requested access is not allowed
     - valid
   * - 3
     - RESERVED_FAULT
     - A reserved bit of a PASID entry or PTE is set
     - 0
   * - 4
     - HOST_ERROR
     - A host read of the walk returned ``host_rsp_err``
     - 0

For a page of size S at physical base B, ``ppn`` is B[51:12] with the bits
below the page size taken from ``va``. A 2 MB page gives
``{B[51:21], va[20:12]}`` and a 1 GB page ``{B[51:30], va[29:12]}``.

Device invalidation
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:0
     - ``index``
     - Queue index, returned in the acknowledgment. Indices are given in arrival order, 0 to 31 and round again, starting at 0 after every core reset.
   * - 5
     - ``generation``
     - Reset generation, returned in the acknowledgment
   * - 25:6
     - ``pasid``
     - Copied unchanged from the host invalidation
   * - 61:26
     - ``vpn``
     - Copied unchanged from the host invalidation
   * - 67:62
     - ``size``
     - Copied unchanged from the host invalidation
   * - 68
     - ``global``
     - Copied unchanged from the host invalidation
   * - 69
     - ``leaf_only``
     - Copied unchanged from the host invalidation
   * - 95:70
     - reserved
     -

Device acknowledgment
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:0
     - ``index``
     - Index of the invalidation that the device has finished
   * - 5
     - ``generation``
     - Its generation
   * - 31:6
     - reserved
     -

Several invalidations can be at the device at once. The device may
acknowledge them in any order.

Host link
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``host_inv_valid``, ``host_inv_ready``, ``host_inv_data``
     - in, out, in
     - 1, 1, 128
     - Invalidation from the host
   * - ``host_done_valid``, ``host_done_ready``, ``host_done_data``
     - out, in, out
     - 1, 1, 16
     - Done for an invalidation, carrying its host tag
   * - ``host_rd_valid``, ``host_rd_ready``, ``host_rd_data``
     - out, in, out
     - 1, 1, 64
     - Read of one 64-byte line of page tables
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - in, out
     - 1, 1
     - Read response
   * - ``host_rsp_data``, ``host_rsp_tag``, ``host_rsp_err``
     - in
     - 512, 9, 1
     - Line data, the read's tag, and an error flag

Host invalidation
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - ``tag``
     - Returned in the done
   * - 35:16
     - ``pasid``
     - PASID to invalidate. Ignored when ``global`` is 1.
   * - 71:36
     - ``vpn``
     - Virtual page number (VA bits 47 to 12) of the range
   * - 77:72
     - ``size``
     - The range holds 2\ :sup:`size` pages of 4 KB (0 to 36)
   * - 78
     - ``global``
     - Every PASID
   * - 79
     - ``leaf_only``
     - Only leaf translations changed, and the walk cache is kept. Set only when no changed entry is, or was, a table pointer or PASID entry.
   * - 127:80
     - reserved
     -

The range is the aligned block of 2\ :sup:`size` pages that holds ``vpn``,
so the low ``size`` bits of ``vpn`` are ignored. A size above 36 is taken as
36. A translation overlaps the invalidation when its PASID matches (or
``global`` is 1) and its page overlaps the range.

The host must change the page tables before it sends the invalidation. The
agent then guarantees the following.

1. Every completion that leaves ``dev_cpl`` after the invalidation has been
   sent on ``dev_inv`` reflects the changed tables.
2. After ``host_done`` for the invalidation, the agent holds no translation
   that overlaps it and was read from the old tables. When ``leaf_only`` is 0
   it also holds no table pointer read before the invalidation.
3. Done is sent only after the device has acknowledged the invalidation, and
   the dones leave in the order in which the invalidations arrived.

The device must take completions and invalidations in the order in which
they cross the ports. A completion and an invalidation that cross in the same
cycle may be taken in either order, because such a completion already
reflects the changed tables.

A completion that overlaps the invalidation and leaves before it is sent on
``dev_inv`` may carry the old translation. The device drops such a
translation when it receives the invalidation.

The agent keeps each queued invalidation with parity. An entry whose parity
fails is carried out as a global invalidation of every page with
``leaf_only`` at 0, both in the agent and on ``dev_inv``, which is always
safe. A single flipped bit of its tag is corrected, so the done still carries
the right tag.

The agent accepts an invalidation when one of its 32 queue entries is free.
After a core reset alone it also waits while the next queue index still has
an invalidation at the device.

Host read and response
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``host_rd_data``
     - Field
     - Description
   * - 45:0
     - ``line``
     - Physical address bits 51 to 6 of the line
   * - 54:46
     - ``tag``
     - Returned on ``host_rsp_tag``
   * - 63:55
     - reserved
     -

.. list-table::
   :header-rows: 1

   * - Bits of the tag
     - Field
   * - 4:0
     - Walker number
   * - 7:5
     - Index of the wanted PTE in the line (address bits 5 to 3)
   * - 8
     - Reset generation

``host_rsp_data`` holds the eight 64-bit words of the line, word ``i`` in
bits ``64i+63`` to ``64i``, and ``host_rsp_tag`` returns the read's tag
unchanged. ``host_rsp_ready`` is high from one cycle after ``dev_ack_ready``
rises at the end of a core reset (section "Core reset alone") until the next
core reset, so the host never needs to hold a response. Each walker has at
most one read outstanding. The host may answer reads in any order.

Page tables
-----------

A walk starts at the PASID table. Its base is the register pair
``PASID_BASE`` (a 4 KB-aligned physical address), and the entry of PASID p is
the 64-bit word at ``base + 8p``. The walk then reads levels 4 to 1 of a
four-level radix table with a 4 KB granule. The entry of level L is the word
at ``table + 8 * index``, where the index is VA[47:39] at level 4, VA[38:30]
at level 3, VA[29:21] at level 2 and VA[20:12] at level 1.

.. list-table::
   :header-rows: 1

   * - Bits of a PASID entry
     - Field
   * - 0
     - ``valid``
   * - 11:1
     - ignored
   * - 51:12
     - Physical address of the level-4 table
   * - 63:52
     - reserved, must be 0

.. list-table::
   :header-rows: 1

   * - Bits of a PTE
     - Field
     - Description
   * - 0
     - ``present``
     -
   * - 1
     - ``table``
     - 1 when the entry points to the next level's table, 0 for a leaf
   * - 2, 3, 4
     - ``read``, ``write``, ``exec``
     - Permissions of a leaf. Ignored in a table pointer.
   * - 11:5
     - ignored
     -
   * - 51:12
     - ``address``
     - Next table, or the page's physical base
   * - 63:52
     - reserved
     - Must be 0

A response with ``host_rsp_err`` at 1 ends the walk with HOST_ERROR before
its data is looked at, for the PASID entry and for every level. Otherwise the
walk ends with the first of these outcomes.

.. list-table::
   :header-rows: 1

   * - Case
     - Status
   * - PASID entry ``valid`` is 0
     - TRANSLATION_FAULT
   * - PASID entry bits 63 to 52 not 0
     - RESERVED_FAULT
   * - PTE ``present`` is 0
     - TRANSLATION_FAULT
   * - PTE bits 63 to 52 not 0
     - RESERVED_FAULT
   * - Leaf at level 4, or table pointer at level 1
     - RESERVED_FAULT
   * - Leaf at level 3 (1 GB) with address bits 29 to 12 not 0
     - RESERVED_FAULT
   * - Leaf at level 2 (2 MB) with address bits 20 to 12 not 0
     - RESERVED_FAULT
   * - Leaf whose permissions lack a requested access
     - PERMISSION_FAULT
   * - Leaf otherwise
     - OK

A walk that ends in OK or PERMISSION_FAULT installs its leaf in the
translation cache. A walk that ends in any other fault installs nothing.
Table pointers that a walk reads can be kept in the walk cache. The walk
cache is not visible at the ports except through the number of host reads,
which the testbench must not predict.

Translation cache
-----------------

The translation cache holds 1,024 leaf translations in 256 sets of 4 ways.
A request whose translation is cached completes in exactly 5 cycles when
nothing else contends: if ``dev_req_valid`` is sampled high at edge n, the
completion is sampled on ``dev_cpl`` at edge n + 5, given a completion
credit. The pipeline accepts one request per cycle and returns one hit per
cycle, so a stream of hits with enough credits runs at one completion per
cycle. A request that misses is queued in a 128-entry pending table and
walked by one of ``NUM_WALKERS`` walkers (24 in this design). The rate at
which walks start is not specified.

Each entry holds a parity bit over its fields. An entry whose parity fails
is treated as absent and counted in ``TC_PARITY``. A walk cache entry with a
failed parity is treated the same way and counted in ``WC_PARITY``.

Fills, purges and lookups share the single-port cache. A fill or a purge
step takes one slot for its read and, three cycles later, one for its write.
Only one fill or purge step is between its read and its write at a time. While
requests wait, a new step starts at most every fourth cycle, so lookups keep
at least two slots in four under any mix of fills and purges. Fills and purge
steps take turns when both wait.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_rx_valid``, ``ring_rx_data``
     - in
     - 1, 64
     - Packet from the previous node
   * - ``ring_tx_valid``, ``ring_tx_data``
     - out
     - 1, 64
     - Packet to the next node

The ring carries one packet per ring cycle with no back-pressure. The node
forwards each packet one ring cycle after it arrives.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:58
     - ``hop``
     - Nodes still to pass before the target
   * - 57:56
     - ``op``
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - 55:54
     - ``status``
     - In a response: 0 done, 1 retry, 2 bad address
   * - 53:48
     - reserved
     -
   * - 47:40
     - ``address``
     - Register word address
   * - 39:32
     - ``seq``
     - Sequence number, returned unchanged in the response
   * - 31:0
     - ``data``
     - Write data, or read data in a read response

A response is forwarded unchanged. A request with ``hop`` above 0 is
forwarded with ``hop`` less one. A request with ``hop`` 0 is for this node.

The node takes a request for it when it has no access under way and no
response waiting, and the core is out of reset and its sweep. Otherwise the
node turns the request round in place: it forwards the packet in its own slot
with ``op`` made a response, ``status`` 1 and every other field unchanged. The
master must send a retried request again. An access stays under way for two
ring cycles after its response is ready, while the handshake with the core
returns to idle, so a request for the node in the slot right after a response
can be returned with retry.

A taken request leaves the ring. Its response (``op`` 2 or 3 with ``hop`` 0,
the request's ``address`` and ``seq``, and for a read the data) is ready at
most five ring cycles after the request arrived, counted as the one ring cycle
of forwarding is. It leaves in the first cycle from then on in which the node
has no packet to forward. A write takes effect in the core before its response
leaves the node. A write response carries the write data unchanged, with
status 0, or status 2 for an address that the table below does not list. A
read of an unlisted address returns 0 with status 2, and a write of it does
nothing.

Registers
---------

Registers are 32 bits wide. Read-only fields ignore writes and reserved
fields read as 0. Every register except ``STATUS`` returns to its reset value
at a core reset. ``STATUS`` shows live state. In the first read that the ring
node answers after a core reset, bits 2 to 0 read 0x1, or 0x5 when the reset
generation is 1, and bit 3 shows the invalidation queue.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4154_0118
     - [7:0] ``NUM_WALKERS``, [15:8] version 1, [31:16] 0x4154
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``
   * - 0x02
     - ``STATUS``
     - RO
     - live
     - [0] sweep done, [1] ``dev_link_up``, [2] reset generation, [3] invalidation queue empty
   * - 0x03
     - ``PASID_BASE_LO``
     - RW
     - 0
     - [31:12] base address bits 31 to 12
   * - 0x04
     - ``PASID_BASE_HI``
     - RW
     - 0
     - [19:0] base address bits 51 to 32
   * - 0x10 + 2k
     - counter k, low
     - RO, write clears
     - 0
     - [31:0] counter bits 31 to 0
   * - 0x11 + 2k
     - counter k, high
     - RO
     - 0
     - [15:0] counter bits 47 to 32 as they were at the last read of the low half

.. list-table::
   :header-rows: 1

   * - k
     - Counter
     - Counts
   * - 0
     - ``REQUESTS``
     - Requests accepted from the device
   * - 1
     - ``HITS``
     - Completions that left with ``hit`` at 1
   * - 2
     - ``MISSES``
     - Requests queued in the pending table
   * - 3
     - ``WALKS``
     - Walks finished
   * - 4
     - ``FAULTS``
     - Completions that left with a status other than OK
   * - 5
     - ``INVALIDATIONS``
     - Dones sent to the host
   * - 6
     - ``TC_PARITY``
     - Translation cache entries that failed parity
   * - 7
     - ``WC_PARITY``
     - Walk cache entries that failed parity
   * - 8
     - ``RSP_DROPPED``
     - Host responses dropped
   * - 9
     - ``ACK_DROPPED``
     - Device acknowledgments dropped

The counters are 48 bits wide and wrap. A write to the low half clears all
48 bits. An event in the same cycle is counted after the clear, and the
snapshot of the high half keeps its value. A counter counts its event at most
four cycles after the event crosses the port.

Software sets ``PASID_BASE`` and then ``CTRL.enable`` after every core reset. A
``PASID_BASE`` write applies to walks from its response on, and a walk in
flight during it may use either base. With requests in flight, change the base
only where one write to ``PASID_BASE_LO`` or ``PASID_BASE_HI`` does it, and
follow that write with a global invalidation with ``leaf_only`` at 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two misses to one page
     - Both are walked. The second fill finds the page in its set and writes the same way, so the set holds the page once.
   * - Several ways match a lookup (a 4 KB and a 2 MB entry over one address)
     - The lowest-numbered matching way is used alone. Both are correct translations of the tables at some time.
   * - A fill and a purge on one set
     - They never overlap, because only one fill or purge step is between its read and its write at a time. A fill that the invalidation marked stale is dropped, so the purge never leaves an old translation behind.
   * - An invalidation against a walk in flight
     - An invalidation with ``leaf_only`` at 0 marks every walk in flight, every walk cache probe and every install stale. One with ``leaf_only`` at 1 marks a walk whose PASID matches and whose 1 GB region overlaps. A stale walk still completes, and installs nothing.
   * - An invalidation against a hit in the pipeline
     - The hit completes, possibly with the old translation, and leaves before the invalidation is sent to the device.
   * - An invalidation against a queued miss
     - The miss walks later and reads the changed tables. Its completion leaves before the invalidation is sent.
   * - Completions against an invalidation
     - Every request that was sampled on ``dev_req`` up to the cycle in which the purge of the invalidation ended leaves on ``dev_cpl`` before the invalidation leaves on ``dev_inv``. So every request that arrived before the invalidation completes before the device sees it.
   * - A walk completion against a stream of hits
     - Hits leave in the order of their requests. Once a walk completion is in the completion queue, it leaves ahead of every hit that reaches the end of the pipeline after it.
   * - Two invalidations at the device
     - Matched by index. Dones still leave in arrival order.
   * - A ring access against a core reset
     - Before the core is out of reset and its sweep, the access returns with status retry. An access that the node took before the reset returns either its normal response or status retry.
   * - A ring access against a ring reset
     - Lost with no response.
   * - Two ring requests to this node back to back
     - The first is taken and the second is returned with status retry.
