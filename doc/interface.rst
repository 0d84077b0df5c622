Glassfish-FT interface
======================

Glassfish-FT is the connection table of one port slice. You send it one lookup per request on the lookup link, and it answers every request, in request order, on the result link. Software configures it and reads its counters over AXI4-Lite, and the TAP runs the memory BIST. The 522-bit pass-through bus crosses the block on its own and has no relation to the table.

This page gives everything that is visible at the ports and registers. A reference model built from it alone must predict every result, except where a rule below says that the order or the timing is free.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every input except the clocks is sampled on the rising edge of the clock named in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - 
     - Core clock, 1.19 GHz (840 ps)
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``axi_aclk``
     - 1
     - in
     - 
     - AXI clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``axi_aresetn``
     - 1
     - in
     - async
     - AXI reset, active low
   * - ``jtag_tck``
     - 1
     - in
     - 
     - Test clock, 50 MHz, asynchronous to the others
   * - ``jtag_trst_n``
     - 1
     - in
     - async
     - TAP reset, active low
   * - ``lookup_valid``
     - 1
     - in
     - ``clk``
     - A lookup is offered
   * - ``lookup_ready``
     - 1
     - out
     - ``clk``
     - The block takes the offered lookup in this cycle
   * - ``lookup_tuple``
     - 296
     - in
     - ``clk``
     - 5-tuple, packed as in `Tuple layout`_
   * - ``lookup_flags``
     - 8
     - in
     - ``clk``
     - TCP flags byte (bit 0 FIN, 1 SYN, 2 RST, 3 PSH, 4 ACK, 5 URG, 6 ECE, 7 CWR)
   * - ``lookup_mss_class``
     - 2
     - in
     - ``clk``
     - MSS class carried in a new cookie
   * - ``lookup_ack``
     - 32
     - in
     - ``clk``
     - TCP acknowledgment number
   * - ``lookup_tag``
     - 16
     - in
     - ``clk``
     - Returned unchanged with the result
   * - ``result_valid``
     - 1
     - out
     - ``clk``
     - A result is offered
   * - ``result_ready``
     - 1
     - in
     - ``clk``
     - The receiver takes the offered result in this cycle
   * - ``result_hit``
     - 1
     - out
     - ``clk``
     - The flow was found in the table (action hit or delete)
   * - ``result_action``
     - 3
     - out
     - ``clk``
     - Outcome, see `Results`_
   * - ``result_backend``
     - 6
     - out
     - ``clk``
     - Backend of the flow, see `Results`_
   * - ``result_cookie``
     - 32
     - out
     - ``clk``
     - New cookie for action cookie issued, else 0
   * - ``result_tag``
     - 16
     - out
     - ``clk``
     - ``lookup_tag`` of the request
   * - ``pass_in``
     - 522
     - in
     - ``clk``
     - MAC-to-buffer bus from the north
   * - ``pass_out``
     - 522
     - out
     - ``clk``
     - ``pass_in`` delayed by exactly two ``clk`` cycles
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - 
     - 
     - ``axi_aclk``
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - 
     - 
     - ``axi_aclk``
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - 
     - 
     - ``axi_aclk``
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - 
     - 
     - ``axi_aclk``
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - 
     - 
     - ``axi_aclk``
     - AXI4-Lite read data
   * - ``jtag_tms``, ``jtag_tdi``
     - 1
     - in
     - ``jtag_tck``
     - IEEE 1149.1 test mode select and data in
   * - ``jtag_tdo``, ``jtag_tdo_en``
     - 1
     - out
     - ``jtag_tck``
     - Test data out, changed on the falling edge, and its enable (high in Shift-DR and Shift-IR)
   * - ``scan_mode``
     - 1
     - in
     - static
     - 0 in functional use
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - Scan shift enable, 0 in functional use
   * - ``scan_in``
     - 16
     - in
     - ``clk``
     - Scan chain inputs (chain 15 is on ``axi_aclk``)
   * - ``scan_out``
     - 16
     - out
     - ``clk``
     - Scan chain outputs

Both valid/ready links follow the usual rule: a transfer happens in a cycle in which valid and ready are both high. A sender holds valid and its data until the transfer. ``lookup_ready`` does not depend on ``lookup_valid``, and ``result_valid`` does not depend on ``result_ready``.

Lookup rate
~~~~~~~~~~~

``lookup_ready`` is high in at most one cycle of every two. The block keeps a free-running phase bit that starts after reset, and ``lookup_ready`` can only be high on its even phase. When ``lookup_valid`` is held high and nothing stalls, one lookup is taken every two cycles (595 Mpps at 840 ps).

``lookup_ready`` is low while any of these holds: a reset of the core is in progress or has not been released, the table clear is running, the enable bit ``CONTROL.ENABLE`` is 0, memory BIST is running or draining, the result queue and pipeline hold as many requests as the result queue can store, the update list has no room for one more lookup's decision, or the pipeline is held for a pair of cycles (see the update-pipeline page). The pipeline is held for each further key-store candidate of a lookup, for an insert that waits for a free pointer, and for a scrubber read that has waited ten cycles for the key store while no renewal could give up its cycle to it (see `Aging`_). That last hold comes only while lookups with further candidates or inserts fill the key store, so hits at full rate with one key-store candidate each are taken one every two cycles whether or not they renew. A deleted or reclaimed pointer is handed to the free list at its decision, so an insert that takes its place does not wait, even with the table at 2,048 entries. An insert waits for a free pointer only when inserts come faster than one every four cycles and the free list's refill from its bitmap falls behind, or when the free list had no place for a freed pointer and its queue runs empty before that pointer returns after the clear's bucket write. A result is therefore never dropped, however long ``result_ready`` stays low.

Tuple layout
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``lookup_tuple``
     - Field
   * - 295:168
     - Source IPv6 address
   * - 167:40
     - Destination IPv6 address
   * - 39:24
     - Source port
   * - 23:8
     - Destination port
   * - 7:0
     - Protocol

Message byte ``k`` of the tuple, for ``k`` from 0 to 36, is ``lookup_tuple[295-8k -: 8]``, so the source address comes first in network order.

Packet classes
~~~~~~~~~~~~~~

The flags select one class for each lookup.

.. list-table::
   :header-rows: 1

   * - Class
     - Flags
   * - SYN
     - SYN set, ACK clear, RST clear
   * - RST
     - RST set
   * - ACK
     - ACK set, SYN clear, RST clear
   * - other
     - anything else (for example no flags, or SYN with ACK)

FIN does not change the class. A FIN with ACK set is an ACK.

Results
-------

Every lookup gets exactly one result, in the order the lookups were taken.

.. list-table::
   :header-rows: 1

   * - ``result_action``
     - Name
     - ``result_hit``
     - ``result_backend``
     - ``result_cookie``
   * - 0
     - miss
     - 0
     - 0
     - 0
   * - 1
     - hit
     - 1
     - stored backend
     - 0
   * - 2
     - insert
     - 0
     - backend-table entry
     - 0
   * - 3
     - cookie issued
     - 0
     - backend-table entry
     - the new cookie
   * - 4
     - cookie accepted
     - 0
     - cookie's backend
     - 0
   * - 5
     - cookie rejected
     - 0
     - 0
     - 0
   * - 6
     - delete
     - 1
     - stored backend
     - 0

Action 7 is never sent. ``result_tag`` always returns the request's tag.

Hashes
~~~~~~

Let ``H`` be the CRC-32 of the 296 tuple bits with the generator polynomial 0x04C11DB7, initial value 0xFFFFFFFF, bits fed from ``lookup_tuple[295]`` down to ``lookup_tuple[0]``, no reflection and no final inversion. Each step shifts the register left by one, and XORs in the polynomial when the register's old bit 31 differs from the input bit.

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Formula
   * - bucket index ``i``
     - 8
     - ``H[7:0]``
   * - fingerprint ``f``
     - 20
     - ``H[27:8]``
   * - fingerprint hash ``g``
     - 8
     - ``f[7:0] ^ f[15:8] ^ {f[19:16], f[19:16]}``
   * - alternate index ``j``
     - 8
     - ``i ^ g``
   * - backend-table index ``b``
     - 7
     - ``H[31:25]``

A flow lives in bank 0 at bucket ``i`` or in bank 1 at bucket ``j``. Each bucket has ``SLOTS`` slots, numbered from 0. The released design has ``SLOTS`` = 4 (see the specification's sizing section).

Decision rules
~~~~~~~~~~~~~~

The outcome of each lookup is the outcome of handling the lookups one at a time, in the order they were taken, against the table as the earlier lookups, the earlier reclaims and the earlier relocations left it. The pipeline keeps this order however close together two lookups of one flow arrive.

A flow is present when one of its two buckets holds a valid slot whose key matches the whole tuple. The occupancy is the number of present entries, and ``THRESHOLD`` is the occupancy limit for SYN inserts. A lookup has room when either of its two buckets has a free slot and the occupancy is below 2048. An insert takes the lowest free slot of bank 0 at ``i`` first, and the lowest free slot of bank 1 at ``j`` only when bank 0's bucket is full.

.. list-table::
   :header-rows: 1

   * - Flow
     - Class
     - Condition
     - Action
     - Table change
   * - present
     - RST
     - 
     - delete
     - entry removed
   * - present
     - any other
     - 
     - hit
     - insert time renewed when the entry's age is at least half of ``AGE_LIMIT``, unless the renewal is dropped (see `Aging`_)
   * - absent
     - SYN
     - occupancy below ``THRESHOLD`` and room
     - insert
     - entry added with backend ``BACKEND[b]``
   * - absent
     - SYN
     - otherwise
     - cookie issued
     - none
   * - absent
     - ACK
     - cookie valid and room
     - cookie accepted
     - entry added with the cookie's backend
   * - absent
     - ACK
     - cookie valid and no room
     - cookie accepted
     - none
   * - absent
     - ACK
     - cookie not valid, occupancy below ``THRESHOLD`` and room
     - insert
     - entry added with backend ``BACKEND[b]``
   * - absent
     - ACK
     - otherwise
     - cookie rejected
     - none
   * - absent
     - other
     - occupancy below ``THRESHOLD`` and room
     - insert
     - entry added with backend ``BACKEND[b]``
   * - absent
     - RST, other
     - otherwise
     - miss
     - none

Whenever a SYN, ACK or other lookup finds its flow absent, both its buckets full and the occupancy below 2048, the block starts one relocation in the background, after the result is decided (see `Relocation`_). The result never reports an insert that has not been made.

A FIN does not delete. The entry of a closed flow stays until an RST removes it or it ages out.

Relocation
~~~~~~~~~~

A relocation tries to free a slot in the bucket pair of a lookup that found both buckets full. It picks one victim, the entry in the highest slot of bank 0's bucket ``i``, reads the victim's other bucket (bank 1 at ``i ^ g`` of the victim's fingerprint), and if that bucket has a free slot it moves the victim there. The move writes the new slot before it clears the old one, so a lookup of the victim finds it throughout. If the other bucket is full, nothing moves. At most one relocation is pending at a time, and a full pair met while one is pending starts none.

A relocation ends a few cycles after the lookup that started it has decided. Its effect on later lookups is therefore timed, and a reference model may treat any lookup within 32 cycles after that lookup's result is taken as seeing the table either before or after the relocation.

Aging
~~~~~

Each entry holds the 10-bit value of the age counter when it was inserted or last renewed. The age counter counts up by one every ``AGE_TICK`` core cycles and wraps at 1024. The age of an entry is the age counter minus its time, modulo 1024.

- A hit renews the entry's time to the current age counter when its age is at least ``AGE_LIMIT / 2`` (rounded down), unless the renewal is dropped as described below.
- The scrubber walks the buckets in the background and reclaims every entry whose age is at least ``AGE_LIMIT``. A reclaim removes the entry as a delete does, without a result.
- ``AGE_LIMIT`` of 0 stops the scrubber and renewals. ``AGE_LIMIT`` above 511 is treated as 511.
- A walk of all 512 buckets takes at most 16 core cycles per valid entry plus 4 per bucket when lookups run at full rate. Keep ``AGE_TICK`` times (1024 - ``AGE_LIMIT``) above that walk time, or an unrenewed entry can wrap back to a young age.
- The walk reads buckets and writes its reclaims in the update slots of the two banks, one per bank in every pair of cycles, and each lookup that deletes or inserts an entry takes a slot of its bank. A delete and an insert into the same slot by the next lookup take one slot between them, so an RST and a SYN of one flow in turn leave the walk every second slot of their bank, and the bound above holds for that traffic. Lookups that write one bank in every pair at other buckets or slots, such as an RST of one flow beside a SYN of a new flow in another bucket of that bank, leave the walk no slot of that bank. The walk then stops at the next bucket of that bank until the traffic changes, and the bound does not hold.

An entry is reclaimed within two walks after its age reaches ``AGE_LIMIT``, unless a hit renews it or an RST deletes it first. When a reclaim happens is timed, not ordered. A reference model can treat an entry older than ``AGE_LIMIT`` as either present or absent, and one whose age is below ``AGE_LIMIT`` as present.

Hits that renew at full rate leave the key store no free cycle, because their reads and their renewal writes alternate. The scrubber then takes the cycle of a renewal, and that renewal is dropped. The entry keeps its stored time, and its age is counted from that time as before, so no entry whose age is below ``AGE_LIMIT`` is reclaimed. A renewal can be dropped only when the hit was taken right after four lookups that each inserted or renewed an entry, with no cycle between them in which ``lookup_ready`` was high and ``lookup_valid`` low. Drops are at least nine cycles apart, which is at most one renewal in five at full rate, and a walk causes at most one drop per valid entry. An insert's write is never dropped.

Note that a dropped renewal can cost a flow its entry. If a flow's hits are ``AGE_LIMIT / 2`` ticks or more apart, one dropped renewal lets its age reach ``AGE_LIMIT`` before the next hit, and the scrubber can reclaim it in between. The next packet of the flow then finds it absent. To keep flows alive under renewing traffic at full rate, choose ``AGE_LIMIT`` so that a live flow is hit several times in every ``AGE_LIMIT / 2`` ticks.

A reference model can take the time of an entry after a hit that follows four such lookups as either its old time or the time of the hit, and after any other hit as renewed by the rule above.

Cookies
~~~~~~~

A cookie is 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:27
     - cookie time, the low five bits of ``T``
   * - 26:25
     - MSS class
   * - 24:19
     - backend
   * - 18:0
     - MAC, bits 18:0 of the SipHash-1-3 output

``T`` is the 16-bit cookie time counter, which counts up by one every ``COOKIE_TICK`` core cycles and wraps at 65536.

The MAC is SipHash-1-3 (one compression round per block, three finalization rounds, the standard initialization constants and the standard padding) of a 39-byte message under the key ``(k0, k1)``:

- message bytes 0 to 36 are the tuple bytes (see `Tuple layout`_), and byte 37 is ``{3'b000, time[4:0]}`` and byte 38 is ``{mss[1:0], backend[5:0]}``;
- ``k0`` is ``{SECRET1, SECRET0}`` and ``k1`` is ``{SECRET3, SECRET2} ^ {53'b0, T[15:5]}``.

A new cookie uses the current ``T``, the request's ``lookup_mss_class`` and ``BACKEND[b]``.

An ACK's cookie is ``lookup_ack - 1`` (modulo 2^32). It is valid when its time field equals ``T[4:0]`` or ``(T - 1)[4:0]``, and its MAC equals the MAC computed with that full time (``T`` or ``T - 1``), the cookie's own MSS class and backend, and the tuple. A cookie therefore stays valid for one to two ticks and never again after the low bits wrap. ``T`` is sampled when the lookup is taken.

Registers
---------

The registers sit on the AXI4-Lite port, one 32-bit register every four bytes. A write must have ``s_axi_wstrb`` equal to 4'b1111. Any other strobe, an unaligned or unmapped address, and a write to a read-only register ends with SLVERR and changes nothing. Reads of an unaligned or unmapped address return 0 with SLVERR. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x474C4654
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``: lookups are taken only while it is 1
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - bit 0 clear running, bit 1 BIST running, bit 2 ``ENABLE`` is 1 and no clear, BIST or BIST drain is running (back-pressure on the links does not clear it)
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0
     - 11:0, occupancy limit for SYN inserts (0 to 2048; larger values act as 2048)
   * - 0x010
     - ``AGE_LIMIT``
     - RW
     - 0
     - 9:0, age in age ticks at which the scrubber reclaims; reads back the value written, and a value above 511 acts as 511
   * - 0x014
     - ``AGE_TICK``
     - RW
     - 0
     - 31:0, core cycles per age tick; 0 stops the age counter
   * - 0x018
     - ``COOKIE_TICK``
     - RW
     - 0
     - 31:0, core cycles per cookie tick; 0 stops the cookie time counter
   * - 0x01C
     - ``COOKIE_TIME``
     - RW
     - 0
     - 15:0, ``T``; a write loads the counter and restarts its tick
   * - 0x020
     - ``AGE_TIME``
     - RW
     - 0
     - 9:0, the age counter; a write loads it and restarts its tick
   * - 0x024
     - ``OCCUPANCY``
     - RO
     - 0
     - 11:0, present entries
   * - 0x030 to 0x03C
     - ``SECRET0`` to ``SECRET3``
     - WO
     - 0
     - cookie key, 32 bits each; reads return 0
   * - 0x040
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 done, bit 1 pass, bits 12:2 fail flags (see `Memory BIST`_)
   * - 0x080
     - ``LOOKUPS``
     - RO
     - 0
     - lookups taken
   * - 0x084
     - ``HITS``
     - RO
     - 0
     - results with action hit
   * - 0x088
     - ``INSERTS``
     - RO
     - 0
     - entries added (actions insert and cookie accepted with an entry added)
   * - 0x08C
     - ``COOKIES_ISSUED``
     - RO
     - 0
     - results with action cookie issued
   * - 0x090
     - ``COOKIES_ACCEPTED``
     - RO
     - 0
     - results with action cookie accepted
   * - 0x094
     - ``COOKIES_REJECTED``
     - RO
     - 0
     - results with action cookie rejected
   * - 0x098
     - ``DELETES``
     - RO
     - 0
     - results with action delete
   * - 0x09C
     - ``RECLAIMS``
     - RO
     - 0
     - entries removed by the scrubber
   * - 0x0A0
     - ``RELOCATIONS``
     - RO
     - 0
     - entries moved to their other bucket
   * - 0x0A4
     - ``MISSES``
     - RO
     - 0
     - results with action miss
   * - 0x400 to 0x5FC
     - ``BACKEND0`` to ``BACKEND127``
     - RW
     - 0
     - 5:0, backend of backend-table entry ``n`` at 0x400 + 4n

The counters wrap at 2^32 and are cleared only by the core reset. The registers are all in the core domain and are cleared by the core reset, except that the AXI reset alone clears nothing in them.

Configuration while traffic runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write takes effect in the core within 8 core cycles from the cycle in which ``s_axi_bvalid`` rises for that write. A lookup taken more than 16 core cycles after that cycle for a write of ``SECRET*``, ``THRESHOLD``, ``BACKEND*``, ``AGE_LIMIT`` or ``COOKIE_TIME`` uses the new value. For a lookup in flight during such a write, the old or the new value may be used, and the order is free. An inserted entry always holds the backend that its result reports; a cookie issued in that window may carry the other value. Set the secret and the backend table before you set ``ENABLE``.

Memory BIST
-----------

BIST runs checkerboard and March C- on all eleven macros at once, at core rate. You start it with the TAP instruction RUNBIST. The block then drops ``lookup_ready``, waits until every taken lookup has been decided and every table update has finished, and tests the macros. Results already in the result queue are offered afterwards. When it ends, the table clear runs, and lookups are taken again when the clear is done and ``ENABLE`` is 1. The table is empty after BIST, and the occupancy is 0.

The result has one fail flag per macro, in this order from the lowest bit: bucket bank 0, bucket bank 1, key-store slices 0 to 7 (slice ``n`` holds key-store bits ``39n + 38`` to ``39n``), and the free bitmap. Done rises when the test ends and pass is done with no fail flag set. The result stays until the next RUNBIST start or a TAP or core reset.

A RUNBIST start while BIST or the table clear runs is ignored. A core reset during BIST stops it, and the table clear runs after the reset. A TAP reset during BIST stops it too, and the table clear runs.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 4'b0001
     - 32-bit identification, 0x1F7A00D3; selected after TAP reset
   * - ``RUNBIST``
     - 4'b1001
     - 13-bit BIST result: bit 0 done, bit 1 pass, bits 12:2 fail flags
   * - ``BYPASS``
     - 4'b1111
     - 1-bit bypass
   * - any other
     - 
     - 1-bit bypass

Capture-IR loads 4'b0001. Update-IR with RUNBIST starts BIST once, when the start reaches the core. Capture-DR under RUNBIST samples the result through synchronizers. A capture at least six jtag_tck cycles after the result changes shows the new result, and an earlier one shows the result before the change or has done and pass clear.

Clocks and resets
-----------------

``axi_aclk`` is ``clk`` divided by two outside the block, with rising edges aligned. ``jtag_tck`` is unrelated to both.

Each reset is asserted asynchronously and released synchronously inside its own domain. Hold each reset low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The whole table pipeline, the result queue, the registers, the secret, the backend table, the counters and ``ENABLE``. The table clear then runs (about 300 cycles), and ``lookup_ready`` stays low until it ends and ``ENABLE`` is set again. BIST stops.
   * - ``axi_aresetn``
     - 8 ``axi_aclk`` cycles
     - The AXI slave only. The core keeps its registers and tables, and lookups go on.
   * - ``jtag_trst_n``
     - 2 ``jtag_tck`` cycles and 16 ``clk`` cycles
     - The TAP, its instruction and the BIST result held in the TAP. If BIST is running or draining, it stops and the table clear runs; otherwise the table and lookups are not affected.

The pass-through registers are never reset, and ``pass_out`` is ``pass_in`` of two ``clk`` cycles before in every cycle, through every reset.

Hold ``jtag_tms`` high while ``jtag_trst_n`` is released. TRST resets the TAP directly, without a synchronizer, and TMS high keeps the controller in Test-Logic-Reset whichever ``jtag_tck`` edge first sees the release.

A reset reaches the logic through its synchronizer, so its effects start a few cycles after the reset input falls. From at most four ``clk`` cycles after ``rst_n`` falls until the core is out of reset, ``lookup_ready`` and ``result_valid`` are low and the AXI slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low. An access with its address or its write data taken in those first cycles ends with SLVERR. An AXI access that a reset of either domain cuts off, after its address or its write data was taken and before its response, ends with SLVERR once the AXI side is out of reset, or is dropped with the AXI side itself when ``axi_aresetn`` is the reset. An access whose response was sent before the reset is complete and took effect. After any reset, the first access behaves as in normal operation.

From at most four ``axi_aclk`` cycles after ``axi_aresetn`` falls until the AXI side is out of reset, every AXI ready and valid output is low. A result in flight on the result link, and a lookup, are not affected by the AXI reset.

An access in the first cycle after a reset ends is accepted as in normal operation, except that the core domain holds ``lookup_ready`` low until the table clear ends and ``ENABLE`` is set.

Ordering rules
--------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two lookups of one flow in the pipeline
     - Handled in request order. The second sees the first's insert, renewal or delete.
   * - An insert and a lookup on one bucket
     - Handled in request order. A lookup taken after the inserting lookup finds the entry.
   * - A relocation and a lookup
     - The entry is found during and after the move. The lookup that started the relocation is answered before the move.
   * - A renewal and a reclaim of one pointer
     - Whichever is decided first wins. A renewal decided first cancels a reclaim of the same entry that the scrubber had not yet decided. A dropped renewal (see `Aging`_) cancels only a reclaim whose bucket the scrubber had read before the renewal was decided. A reclaim decided first removes the entry, and the later lookup finds the flow absent.
   * - An RST and an insert of one flow
     - Handled in request order. RST then SYN: delete, then insert (or cookie). SYN then RST: insert, then delete.
   * - An AXI write to the secret, threshold or backend table while traffic runs
     - See `Configuration while traffic runs`_. The order against lookups in flight is free.
   * - RUNBIST while traffic runs
     - Lookups already taken all get results from the table as it was. Then BIST runs, the table is cleared, and later lookups see an empty table.
   * - Each reset alone and together
     - See `Clocks and resets`_.
