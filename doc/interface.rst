Bikaner-IDX interface
=====================

Bikaner-IDX looks up 128-bit keys in four hash-sharded B+trees and returns, for each key, the
DRAM address of its leaf node. This document specifies everything that can be seen at the
ports and in the registers of the top level ``bikaner_idx`` and of the lane partition
``idx_lane``. The testbench and the reference model are written from it.

Clocks and resets
-----------------

=============  ==========  =====================================================================
Port           Direction   Meaning
=============  ==========  =====================================================================
``clk``        in          core clock, 1.0 ns
``clk_reg``    in          register clock, 2.0 ns, a divide-by-two of ``clk`` with rising edges
                           aligned at the pins
``rst_n``      in          core reset, active low, asynchronous assertion
``rst_reg_n``  in          register reset, active low, asynchronous assertion
=============  ==========  =====================================================================

Each reset is synchronized into its own domain. Assertion takes effect at the first rising edge
of the domain's clock after the pin falls, and release at the third rising edge after the pin
rises, so every functional flop sees a synchronous reset. ``rst_reg_n`` is also synchronized
into the core domain, where it clears the status counters. Power-up is a reset of both domains
together, with the rule for the first clock edges given in the Bikaner-IDX integration notes,
section Resets.

No output depends on an input through logic alone, and the reset pins are no exception. The
handshake outputs of a domain come from registers that the synchronized reset also clears
asynchronously, so they fall just after the first rising edge after the pin falls, in the cycle
in which the domain's logic enters reset. A port can therefore still take a transfer at that
edge. The logic that takes it is not yet in reset, and the reset wipes it at the next edge, just
as it wipes a transfer taken a cycle earlier. The sections below say what becomes of such a
transfer on each port.

In a core reset, with edge 1 the first rising edge of ``clk`` after ``rst_n`` falls and edge R
the first after it rises, the ports behave as follows. A register reset follows the same pattern
on ``clk_reg`` for the five AXI4-Lite handshake outputs, which behave like ``query_ready``.

========  ===========================================  ==========================================
Edge      ``query_ready``, ``result_valid``            ``fetch_rready``
========  ===========================================  ==========================================
1         last edge at which a query or result can be  last edge at which a beat can be taken,
          taken, both fall just after it               falls just after it
2 to R+2  low, the domain is in reset until just       low
          after R+2
R+3       each rises just after it if the engine can   rises just after it
          take a query or has a result
R+4       first edge at which a query can be taken     first edge at which a beat can be taken
========  ===========================================  ==========================================

In test mode each synchronized reset follows its pin, so the outputs fall just after the first
rising edge at which the pin is low and can rise just after the first edge at which it is high.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset alone (``rst_n`` low, ``rst_reg_n`` high) has these effects:

* ``query_ready``, ``result_valid`` and ``fetch_rready`` are low from just after edge 1 until
  the core domain is out of reset, as in the table above.
* Every query in flight is dropped without a result, and the lanes, park buffer, reorder buffer,
  sequence numbers and credits return to their reset state. A query taken at edge 1 is dropped
  too. A result taken at edge 1 has left and counts in ``LOOKUP_COUNT``.
* The node SRAMs and every register of the register map keep their contents.
* The fetch read-address channel and the fetch ID table are not reset. A request that is being
  presented on ``fetch_ar*`` stays presented until ``fetch_arready`` takes it, because AXI4 does
  not allow a valid request to be withdrawn. The read-address register can still load one
  request at edge 2, for a query that the reset drops. It is presented like any other, and its
  ID is orphaned. Every ID whose request is presented or outstanding when the reset is released,
  or is accepted during the reset, is marked orphaned. The response of an orphaned ID is
  accepted and dropped, and ``DROPPED_COUNT`` counts one for its last beat.
  The ID is reused only after that. Only a reset of both domains together clears the ID table.
* A fetch beat taken at edge 1 is entered in the ID table like any other. If it is the last beat
  of its burst, its ID is free after the reset (or, if the ID was already orphaned, the beat is
  dropped and counted as above). Otherwise the ID is orphaned and the rest of its burst is
  dropped. So no ID waits for a beat that the memory has already delivered.
* A node commit in progress is held off. Its write response is not given during the reset, and
  the line is sent to the lane again after the release. The exception is a commit whose lane
  write was reported done by edge 1. Its ``cfg_bvalid`` can still rise just after edge 1 or edge
  2, and it is then complete and not sent again.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

A register reset alone (``rst_reg_n`` low, ``rst_n`` high) has these effects:

* ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and ``cfg_rvalid`` are low
  from just after the first ``clk_reg`` edge after ``rst_reg_n`` falls until the register domain
  is out of reset, and any AXI4-Lite transfer in progress ends without a response. This includes
  a read or write taken at that first edge, whose response is never given, and a node commit
  taken there is not sent to the lane.
* Every register, the node staging words and the status counters return to their reset values.
* Lookups go on. The leaf address of a result is formed from the register values of the cycle
  in which the result leaves the reorder buffer or its bypass toward the east port, so every
  result that leaves during or after the reset uses zero bases and shifts, including results
  that were already waiting in the reorder buffer when the reset began (up to 383).
* Full-key fetches also use the registers as they stand, so until the host writes
  ``FULLKEY_BASE`` again they read from base zero and their queries can take a wrong child. The
  host must discard the results of every query taken before it has written the lane's registers
  again.
* A node commit that the core side has already copied completes. A commit is never half
  written, because the core side copies the whole line in one cycle before it sends it.

Reset of both domains
~~~~~~~~~~~~~~~~~~~~~

While both resets are asserted, the fetch read-address register and the ID table are cleared as
well. ``fetch_arvalid`` falls just after the first ``clk`` edge at which both synchronized resets
are low, and a request taken at that edge is forgotten with every other outstanding burst. The
fetch memory must therefore be reset with both domains, as it is at power-up, and must not
answer a burst after the release that it accepted before it.

Query port (west)
-----------------

=================  ===  ==========================================================
Port               Dir  Meaning
=================  ===  ==========================================================
``query_valid``    in   a query is presented
``query_ready``    out  the engine takes the query at this edge
``query_key``      in   128-bit key, byte 0 in bits 127:120 (most significant)
``query_tag``      in   16-bit tag, returned with the result
=================  ===  ==========================================================

A query is taken at a rising edge of ``clk`` where ``query_valid`` and ``query_ready`` are both
high. The port is a skid buffer, so ``query_ready`` comes straight from a register.
``query_ready`` is low while the engine cannot admit a query (no entry-queue credit for the
hashed lane, no free sequence number or no free park reservation) and while the core domain is
in reset. Once valid, a query must stay presented and unchanged until it is taken.

The port's registers can hold one query beyond those the engine admits, so from an idle engine
the port can take 385 queries while no sequence number is freed and 65 while no park reservation
is freed.

The lane of a key is ``lane[0] = ^(key & 128'h5555...5555)`` and
``lane[1] = ^(key & 128'hAAAA...AAAA)``, the exclusive-or of the key's 64 two-bit groups.

Result port (east)
------------------

=================  ===  ==========================================================
Port               Dir  Meaning
=================  ===  ==========================================================
``result_valid``   out  a result is presented
``result_ready``   in   the sink takes the result at this edge
``result_data``    out  ``{status[1:0], lane[1:0], tag[15:0], leaf_address[43:0]}``
=================  ===  ==========================================================

Results leave in the order in which their queries were taken at the west port, one for every
query that is not dropped by a core reset. ``result_data`` stays unchanged while
``result_valid`` is high and ``result_ready`` low.

While ``result_ready`` is low, the lane that holds the third result due (the port keeps the first
two) can stop once its queues are full, so the west port can close with far fewer than 384
queries in flight, and a node commit to that lane can wait until the east port has taken a result.

======  =============  ========================================================
Status  Name           Meaning
======  =============  ========================================================
0       found          ``leaf_address`` is the leaf node's DRAM address
1       empty tree     the lookup reached a node whose count field is 15
2       fetch error    a full-key fetch for the query returned a response other
                       than OKAY on some beat
3       (unused)
======  =============  ========================================================

``leaf_address`` is ``LEAF_BASE[lane] + (leaf_number << LEAF_SHIFT[lane])`` modulo 2^44 for
status found, and zero otherwise.

Latency from the west handshake to the east handshake is 24 cycles for a query that needs no
full-key fetch, waits for no slot and finds ``result_ready`` high. A lookup that ends at an empty
root or second-level node leaves after 12 or 18 cycles under the same conditions. Latency is at
most 26 cycles on a stream of one query a cycle whose keys take the lanes in turn. Under
uniformly hashed traffic, queries that hash to a busy lane wait in its entry queue, and in-order
return passes the delay on to the queries behind them.

Node format
-----------

Each lane holds 256 node lines of 384 bits. Node 0 is the root of the lane's tree, and a lookup
makes three passes: the root, a node of the second level and a node of the third level, whose
child is a leaf. A lookup that reaches a node whose count field is 15 ends there with status
empty tree, with no fetch and no further pass.

=================  ============  ===========================================================
Field              Line bits     Meaning
=================  ============  ===========================================================
count              3:0           number of valid separators, 0 to ``SEPARATORS``. The value
                                 15 marks an empty tree, and other values above
                                 ``SEPARATORS`` count as ``SEPARATORS``.
child base         23:4          node index of child 0 at the first two levels (low 8 bits
                                 used), leaf number of child 0 at the third
full-key address   47:24         index of the node's 256-byte full-separator record
separator i        48+28i+27 :   bits 3:0 hold the position p, bits 27:20, 19:12 and 11:4 hold
                   48+28i        key bytes p, p+1 and p+2
=================  ============  ===========================================================

Bits above the last separator are ignored. ``SEPARATORS`` is 12, so a full node uses all 384 bits.
Key bytes past byte 15 (when p is 14 or 15) are ignored.

Separators are sorted and distinct. The position p of separator i is the first byte in which it
differs from its predecessor, which for separator 0 is the node's lower fence. The fence of the
root is the all-zero key. The fence of child c is separator c-1, and the fence of child 0 is the
node's own fence.

Decision rule
~~~~~~~~~~~~~

A lane carries with each query what it knows of the fence of the node that the query visits,
as a position j and a byte value f. The fence equals the key in bytes 0 to j-1, has value f in
byte j, and is unknown after byte j. At the root, j is the first non-zero byte of the key (15
if there is none) and f is zero.

Each separator is rebuilt as a value and a known-byte mask. Byte b of separator i is

* stored, and known, when p_i <= b <= p_i + 2,
* unknown when b > p_i + 2,
* copied from the predecessor, known exactly where the predecessor's byte b is known, when
  b < p_i. For separator 0 the predecessor is the fence, known in bytes 0 to j.

Each separator among the first ``count`` is then marked against the key. Compare bytes from
byte 0. If every byte up to the first unknown one equals the key's byte, the separator is
undecided. Otherwise the first byte that differs decides it: below when the separator's byte is
the smaller, above when it is the larger. A separator that is fully known and equal to the key
is below.

Let lo be one past the last separator marked below (0 if there is none), and hi the first
separator at index lo or above that is marked above (``count`` if there is none). When lo
equals hi the query takes child lo. Otherwise it needs one full-key fetch of separators lo to
hi-1.

The fence that goes with child c is, for c = 0, the node's fence unchanged. For c > 0 it is
separator c-1, which is below the key. If the first byte in which that separator's known
prefix differs from the key is d, then j = d and f is the separator's byte d. If it equals the
key in all 16 bytes, then j = 15 and f is the key's byte 15.

Full-key fetch
~~~~~~~~~~~~~~

A fetch is one burst on the AXI4 read channel::

    araddr = FULLKEY_BASE[lane] + 256 * full_key_address + 16 * lo      (modulo 2^44)
    arlen  = hi - lo - 1

The host must keep each ``FULLKEY_BASE`` a multiple of 256, so that a burst stays inside its
node's record and never crosses a 4 KiB boundary. Beat k of the burst is the full separator lo + k, as a 128-bit big-endian key with byte 0 in
``fetch_rdata[127:120]``. The child is lo plus the number of fetched separators that are at
most the key. Its fence is the last of those separators, taken as fully known, or, when none
is at most the key, the fence of child lo from the rule above.

If any beat of the burst has ``fetch_rresp`` other than OKAY, the query ends with status fetch
error, whatever its pass, and even when its node has been written since it was read.

Results
~~~~~~~

After the third pass the child index is added to the node's child base to give the 20-bit leaf
number (modulo 2^20). After the first and second passes the low 8 bits of child base plus
child give the next node index.

Fetch port (north)
------------------

The fetch port is an AXI4 read master on ``clk``.

======================  ===  ===========
Port                    Dir  AXI4 signal
======================  ===  ===========
``fetch_arvalid``       out  ARVALID
``fetch_arready``       in   ARREADY
``fetch_araddr[43:0]``  out  ARADDR
``fetch_arlen[3:0]``    out  ARLEN
``fetch_arid[2:0]``     out  ARID
``fetch_rvalid``        in   RVALID
``fetch_rready``        out  RREADY
``fetch_rdata[127:0]``  in   RDATA
``fetch_rid[2:0]``      in   RID
``fetch_rresp[1:0]``    in   RRESP
``fetch_rlast``         in   RLAST
======================  ===  ===========

``ARSIZE`` and ``ARBURST`` are not ports and take their AXI4 defaults, 16-byte beats and INCR.
Up to eight bursts are outstanding, one on each ID. Responses may come back in any order between
IDs and may interleave beat by beat. Responses on one ID come in order, and ``fetch_rlast``
must mark the last beat of each burst. ``fetch_rready`` is high outside a core reset whenever
the engine can take a beat.

Requests are issued in two classes. A refetch is a fetch for a query that has already been sent
back to its lane once since it was taken at the west port, and every other fetch is a first
fetch. While any refetch waits, the oldest waiting refetch is the next request on ``fetch_ar*``,
and otherwise the oldest waiting first fetch. Age within a class is the order in which the
queries parked, lowest lane first in one cycle, and a fetch waits from the cycle after its query
is written into the park buffer. A request that is presented stays presented until
``fetch_arready`` takes it, and a refetch that becomes ready meanwhile goes after it. The ID is the
lowest free ID, judged two cycles before the request is first presented.

Configuration port (north)
--------------------------

The configuration port is an AXI4-Lite slave on ``clk_reg``, with 16-bit byte addresses and
32-bit data.

=====================  ===  ================
Port                   Dir  AXI4-Lite signal
=====================  ===  ================
``cfg_awvalid``        in   AWVALID
``cfg_awready``        out  AWREADY
``cfg_awaddr[15:0]``   in   AWADDR
``cfg_wvalid``         in   WVALID
``cfg_wready``         out  WREADY
``cfg_wdata[31:0]``    in   WDATA
``cfg_wstrb[3:0]``     in   WSTRB
``cfg_bvalid``         out  BVALID
``cfg_bready``         in   BREADY
``cfg_bresp[1:0]``     out  BRESP
``cfg_arvalid``        in   ARVALID
``cfg_arready``        out  ARREADY
``cfg_araddr[15:0]``   in   ARADDR
``cfg_rvalid``         out  RVALID
``cfg_rready``         in   RREADY
``cfg_rdata[31:0]``    out  RDATA
``cfg_rresp[1:0]``     out  RRESP
=====================  ===  ================

The slave takes a write when both ``cfg_awvalid`` and ``cfg_wvalid`` are high, and takes no other
write until the response has been accepted. ``cfg_awready`` and ``cfg_wready`` rise together for
one cycle, just after the first ``clk_reg`` edge at which both valids are high (counting from the
edge after the one at which the previous response was accepted). The write is taken at the next
edge, and ``cfg_bvalid`` rises just after it (for ``NODE_COMMIT``, once the lane has written the
line). The slave takes a read address when it has no read response pending and answers in the next
cycle. Reads and writes are independent. A read in the cycle in which a write to the same register
is taken returns the old value. Address bits 1:0 are ignored. ``cfg_wstrb`` selects the bytes
written in every writable register. An access to an address that is not in the map is answered with
SLVERR, and a read of it returns zero. A write to a read-only register is answered with OKAY and
changes nothing.

Register map
~~~~~~~~~~~~

=========================  ======  ======  ==========================================================
Register                   Offset  Access  Fields
=========================  ======  ======  ==========================================================
``CONFIG``                 0x000   RO      [3:0] ``SEPARATORS``, [6:4] number of lanes minus one (3)
``STATUS``                 0x004   RO      [0] core domain in reset, [1] commit busy (from the
                                           write until ``cfg_bvalid`` rises), [2] idle (no query
                                           between its west and east handshakes, orphaned bursts
                                           not counted), [7:4] commit held for lane 3 to 0
``LOOKUP_COUNT``           0x010   RO      results delivered at the east port
``FETCH_COUNT``            0x014   RO      bursts issued on the fetch port
``FETCH_ERROR_COUNT``      0x018   RO      queries ended with status fetch error
``DROPPED_COUNT``          0x01C   RO      bursts of orphaned IDs received and dropped
``RESTART_COUNT``          0x020   RO      queries restarted from the root for a stale node-write
                                           count
``LEAF_BASE_LO[L]``        0x100+  RW      bits 31:0 of the leaf base of lane L
                           0x20*L
``LEAF_BASE_HI[L]``        +0x04   RW      [11:0] bits 43:32 of the leaf base
``LEAF_SHIFT[L]``          +0x08   RW      [4:0] leaf shift
``FULLKEY_BASE_LO[L]``     +0x0C   RW      bits 31:0 of the full-key base
``FULLKEY_BASE_HI[L]``     +0x10   RW      [11:0] bits 43:32 of the full-key base
``NODE_WORD[k]``           0x200+  RW      bits 32k+31:32k of the node line to commit, k = 0 to 11
                           4*k
``NODE_COMMIT``            0x230   RW      [7:0] node index, [9:8] lane. A write commits the line
=========================  ======  ======  ==========================================================

Every register resets to zero. The counters are 32 bits and wrap. Unused bits read as zero.

A write to ``NODE_COMMIT`` copies the twelve staging words into the core domain and writes them
as one line into node ``[7:0]`` of lane ``[9:8]``. Its write response is given once the lane has
written its three SRAMs, so the host knows that every lookup that reads the node afterwards sees
the new line. While the core domain is in reset the response is held, and the commit is done
after the release (section Core reset alone gives the one exception). ``STATUS.commit busy`` is high from the write until ``cfg_bvalid`` rises.

Node updates against lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A node line is written in one cycle, so a lookup reads either the whole old line or the whole
new one. Each lane counts its node writes in an 18-bit counter. A query that needs a full-key
fetch keeps the count of the cycle in which it read the node, and when its fetch returns it is
compared with the lane's count. If they differ, the node may have changed and the query restarts
from the root, and ``RESTART_COUNT`` counts it. Once a query has been restarted, commits to its
lane are held (``STATUS`` bits 7:4) until its result has entered the reorder buffer, so a steady
stream of node writes cannot keep a query from finishing. A commit held this way waits and is
then done as usual. It is copied into the core domain when the hold ends, so a register reset
before then cancels it. No response is given, and the node keeps its old line.

The host must update a tree in this order. A changed node gets its full-separator record at a
new DRAM address before the node is committed. Children are committed before the parent that
points to them. A node index or record that is no longer reachable may be reused only once
``STATUS.idle`` has been seen high after the parent's commit.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=========================================================  ============================================
Case                                                       Outcome
=========================================================  ============================================
node write and lookup on one node in one cycle             the write waits for a free loop slot and
                                                           the lookup reads in another cycle, old or
                                                           new line whole
two queries, same lane, same cycle at the west port        cannot happen, because the port
                                                           takes one query a cycle
parks from several lanes in one cycle                      written to the park buffer in order of lane
                                                           index, and fetched refetch first, in park
                                                           order within each class (section Fetch
                                                           port)
fetch responses on different IDs                           order is free, and beats may interleave
results of several lanes in one cycle                      order of writing is free, and the east
                                                           port order is always arrival order
write and read of one register in one cycle                the read returns the old value
a second write while a commit is pending                   not taken until the commit's response has
                                                           been accepted
re-injection and node write for one lane                   both travel on the re-injection bus, in the
                                                           order in which the top sends them
=========================================================  ============================================

Test ports
----------

=================  ===  ===================================================================
Port               Dir  Meaning
=================  ===  ===================================================================
``test_mode``      in   high in scan test, where every synchronized reset follows its reset pin
``scan_en``        in   shift enable, and also the test enable of every clock gate
``scan_in[8:0]``   in   chains 0 to 7 on ``clk``, chain 8 on ``clk_reg``
``scan_out[8:0]``  out  chain outputs
=================  ===  ===================================================================

``test_mode`` and ``scan_en`` are low in functional operation.

Lane partition ``idx_lane``
---------------------------

The lane is placed four times. All ports are on ``clk``, and every output comes from a flop.
Its reset ``rst_n`` is synchronous and active low, driven by the top's synchronized core reset.
Credits are counted in the sender and returned as one-cycle pulses.

=====================  ===  ====  ===========================================================
Port                   Dir  Bits  Meaning
=====================  ===  ====  ===========================================================
``clk``                in   1     core clock
``rst_n``              in   1     synchronous core reset
``scan_en``            in   1     scan shift enable
``scan_in``            in   8     chain inputs
``scan_out``           out  8     chain outputs
``entry_valid``        in   1     a query for this lane
``entry_key``          in   128   key, shared by the four lanes
``entry_tag``          in   16    tag, shared
``entry_seq``          in   9     sequence number, shared
``entry_credit``       out  1     an entry-queue place was freed (the top starts with 8)
``reinj_valid``        in   1     a re-injection bus beat for this lane
``reinj_write``        in   1     the beat belongs to a node write
``reinj_last``         in   1     last beat of a message
``reinj_data``         in   64    beat data, shared by the four lanes
``reinj_credit``       out  1     the re-injection receiver was freed (the top starts with 1)
``node_write_done``    out  1     a node write has been written (the top sends one at a time)
``leaf_valid``         out  1     a result
``leaf_seq``           out  9     its sequence number
``leaf_tag``           out  16    its tag
``leaf_status``        out  2     found or empty tree
``leaf_number``        out  20    leaf number
``leaf_restarted``     out  1     the query had been restarted
``leaf_credit``        in   1     a result-queue place was freed at the top (the lane starts
                                  with 8)
``park_valid``         out  1     a park bus beat
``park_last``          out  1     last beat of a park
``park_data``          out  64    beat data
``park_credit``        in   1     the top's park receiver was freed (the lane starts with 1)
``restart``            out  1     a query was restarted for the first time
=====================  ===  ====  ===========================================================

Lane messages
~~~~~~~~~~~~~

The park message has four beats, beat 0 first.

====  ==============================================================================================
Beat  Bits 63:0
====  ==============================================================================================
0     key[127:64]
1     key[63:0]
2     seq[7:0], tag[15:0], pass[1:0] (1 to 3), lo[3:0], hi[3:0], full_key_address[23:0],
      restarted, seq[8], four zero bits
3     child_base[19:0], fence_j[3:0], fence_f[7:0] (fence of child lo), write_count[17:0],
      fourteen zero bits
====  ==============================================================================================

The re-injection message (``reinj_write`` low) has four beats. ``third_pass`` is high when the
re-injected pass is the third.

====  ==============================================================================================
Beat  Bits 63:0
====  ==============================================================================================
0     key[127:64]
1     key[63:0]
2     ``{seq[7:0], tag[15:0], third_pass, node[7:0], fence_j[3:0], fence_f[7:0], restarted,
      write_count[17:0]}``
3     ``{63'b0, seq[8]}``
====  ==============================================================================================

The node write message (``reinj_write`` high) has seven beats.

====  ==============================================================================================
Beat  Bits 63:0
====  ==============================================================================================
0     ``{56'b0, node[7:0]}``
1     line bits 63:0
2     line bits 127:64
3     line bits 191:128
4     line bits 255:192
5     line bits 319:256
6     line bits 383:320
====  ==============================================================================================

A lane admits into its pass loop in this order of priority: a query continuing to its next
pass, a node write, a re-injection, and the head of its entry queue. A query that finishes its
third pass without a result credit, or needs a fetch without a park credit or while the park
sender is busy, stays in the loop and repeats its pass.
