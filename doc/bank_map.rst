Lublin-HTB bank map
===================

Every table is built from ``sky130_sram_1kbyte_1rw1r_32x256_8``, 256 words of
32 bits with one read-write port (port 0) and one read port (port 1), each
with its own clock pin and a write mask of one bit per byte. The block holds
14 of them. Each table is indexed by a 9-bit flow, link or slot number. Bit 8
selects the bank and bits 7 to 0 the row. A 64-bit word is split into a low
half (bits 31:0) in macro ``w0`` and a high half (bits 63:32) in macro ``w1``
of the same bank, and byte ``n`` of a half is written under mask bit ``n``.
The bank select is registered with the address, so the bank multiplexer is in
the read cycle and adds no cycle.

Each macro sits inside an ``htb_sram`` wrapper, whose instance is named after
the macro's place in the table and which names the macro itself ``u_macro``.
The units are instantiated as ``u_meter``, ``u_shaper`` and ``u_queue``, so
the full path of a macro is, for example, ``u_meter.fm_b0_w0.u_macro``.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 6 16 8 10 40

   * - Instance
     - Unit
     - Bank
     - Index
     - Half
     - Bits
     - Fields (word bits)
   * - ``fm_b0_w0``
     - meter
     - 0
     - flows 0 to 255
     - low
     - 31:0
     - ``Tc`` (19:0), stamp[3:0] (23:20), stamp[11:4] (31:24)
   * - ``fm_b0_w1``
     - meter
     - 0
     - flows 0 to 255
     - high
     - 63:32
     - ``Tp`` (51:32), stamp[15:12] (55:52), profile (59:56)
   * - ``fm_b1_w0``
     - meter
     - 1
     - flows 256 to 511
     - low
     - 31:0
     - as ``fm_b0_w0``
   * - ``fm_b1_w1``
     - meter
     - 1
     - flows 256 to 511
     - high
     - 63:32
     - as ``fm_b0_w1``
   * - ``lb_b0_w0``
     - shaper
     - 0
     - links 0 to 255
     - low
     - 31:0
     - empty time ``E`` (23:0), depth limit (31:24)
   * - ``lb_b0_w1``
     - shaper
     - 0
     - links 0 to 255
     - high
     - 63:32
     - cost per byte (47:32), burst (55:48), overhead (63:56)
   * - ``lb_b1_w0``
     - shaper
     - 1
     - links 256 to 383
     - low
     - 31:0
     - as ``lb_b0_w0``
   * - ``lb_b1_w1``
     - shaper
     - 1
     - links 256 to 383
     - high
     - 63:32
     - as ``lb_b0_w1``
   * - ``ds_b0_w0``
     - queue
     - 0
     - slots 0 to 255
     - low
     - 31:0
     - handle (15:0), length (29:16), ingress port[1:0] (31:30)
   * - ``ds_b0_w1``
     - queue
     - 0
     - slots 0 to 255
     - high
     - 63:32
     - ingress port[2] (32), flow (41:33), color (42), next slot (56:48)
   * - ``ds_b1_w0``
     - queue
     - 1
     - slots 256 to 511
     - low
     - 31:0
     - as ``ds_b0_w0``
   * - ``ds_b1_w1``
     - queue
     - 1
     - slots 256 to 511
     - high
     - 63:32
     - as ``ds_b0_w1``
   * - ``lq_b0``
     - queue
     - 0
     - links 0 to 255
     - whole
     - 31:0
     - head slot (8:0), tail slot (17:9), depth (27:18)
   * - ``lq_b1``
     - queue
     - 1
     - links 256 to 383
     - whole
     - 31:0
     - as ``lq_b0``

Bits not listed are written as 0. At 384 links, rows 128 to 255 of
``lb_b1_w0``, ``lb_b1_w1`` and ``lq_b1`` are written by the initialization
sweep and never read. ``NUM_LINKS`` may be set anywhere above 256 up to 512
with this map. At 256 links or fewer, bank 1 of the link bucket and link
queue tables would hold no link, and the map must be revised first.

Byte lanes
----------

The byte lanes separate the writers of each word, so that a write through the
mask never undoes another writer's bytes.

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 24

   * - Table
     - Traffic writes
     - Configuration writes
     - Initialization sweep
   * - flow meter
     - bytes 0 to 6 (levels and stamp)
     - byte 7 (profile, upper four bits 0)
     - all bytes, to 0
   * - link bucket
     - bytes 0 to 2 (empty time)
     - bytes 3 to 7 (depth limit, cost, burst, overhead)
     - all bytes, to 0
   * - descriptor store
     - bytes 0 to 5 for a new descriptor, bytes 6 and 7 for the old tail's
       next slot
     - none
     - none
   * - link queue
     - all bytes
     - none
     - all bytes, to 0

The descriptor store needs no sweep, because a slot is read only after it has
been written by the enqueue that took it. The age tags and old flags of flows
and links, the free-slot bitmap and the link priorities are registers, not
table fields.

Withdrawn macro
---------------

The former architecture used seven ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros of 512 words, one for each 32-bit half of each table (two each for the
flow meter, link bucket and descriptor store, and one for the link queue).
The new memory release withdraws that macro, and each former macro is
replaced by two banks of 256 words, which gives the 14 above. The set-up step
of the flow removes the withdrawn macro from its copy of the kit's views, and
a check after synthesis and after the GDS merge fails if its name appears in
the netlist or the GDS.

The macros are placed in three groups along the data flow, as the
specification describes in its floorplan section: the flow meter group at the
north-west, the descriptor store group with the two link queue macros at the
north-centre, and the link bucket group at the north-east.
