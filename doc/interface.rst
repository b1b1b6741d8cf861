Sherman-DUC interface
=====================

This manual gives what is seen at the ports and registers of both levels, with the cycle relations that a
testbench checks. Cycle numbers count ``clk`` edges at the ports, and "cycle t" is the interval that ends with the
edge that samples the inputs of cycle t. Arithmetic is given in :doc:`specification`.

Top level ``sherman_duc``
-------------------------

Ports
~~~~~

=================  ===  ====  =====================================================================================
port               dir  bits  function
=================  ===  ====  =====================================================================================
``clk``            in   1     compute clock, 1.0 GHz
``rst_n``          in   1     compute reset, active low, asynchronous; synchronized inside
``hclk``           in   1     fabric clock, 500 MHz, asynchronous to ``clk``
``hresetn``        in   1     fabric reset, active low, asserted asynchronously, released synchronously to ``hclk``
``bb_i``           in   256   channel c in [16c+15:16c], I, two's complement
``bb_q``           in   256   channel c in [16c+15:16c], Q
``bb_valid``       in   16    channel c in [c]
``slot_phase``     out  1     high in every cycle that is an input slot, on ``clk``
``dac_data``       out  448   channel c in [28c+27:28c]; [28c+13:28c] is the earlier sample
``sync``           in   1     landing request, on ``clk``
``ahb_hsel``       in   1     AHB-Lite HSEL
``ahb_haddr``      in   12    HADDR[11:0], byte address
``ahb_htrans``     in   2     HTRANS
``ahb_hwrite``     in   1     HWRITE
``ahb_hsize``      in   3     HSIZE
``ahb_hwdata``     in   32    HWDATA
``ahb_hready``     in   1     HREADY of the bus
``ahb_hreadyout``  out  1     HREADYOUT
``ahb_hresp``      out  1     HRESP, 0 OKAY and 1 ERROR
``ahb_hrdata``     out  32    HRDATA
``scan_en``        in   1     scan enable, 0 in functional mode
``scan_in``        in   34    [4k+3:4k] column k's tile chains, [32] top ``clk`` chain, [33] top ``hclk`` chain
``scan_out``       out  34    same numbering
=================  ===  ====  =====================================================================================

The AHB-Lite slave takes a transfer when ``ahb_hsel`` and ``ahb_hready`` are high and HTRANS is NONSEQ or SEQ.
IDLE and BUSY transfers get OKAY with no effect. HBURST, HPROT and HMASTLOCK are not ports, since the slave's
behaviour does not depend on them.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ID
     - 31:0
     - R
     - --
     - 0x44554301
   * - 0x004
     - STATUS
     - 0
     - R
     - 1
     - compute domain in reset (until the landing after reset); reads 0 from at most six ``hclk`` cycles after the
       internal landing
   * - 0x004
     - STATUS
     - 1
     - R
     - 0
     - configuration busy: a write in the FIFO or on a chain, from the edge that completes it; with no sync in the
       meantime, reads 0 from at most twelve ``hclk`` cycles after the last write completes
   * - 0x004
     - STATUS
     - 31:2
     - R
     - 0
     - read 0
   * - 0x100 + 0x10·c
     - FTW
     - 31:0
     - RW
     - 0
     - channel c frequency step per output sample
   * - 0x104 + 0x10·c
     - POFF
     - 15:0
     - RW
     - 0
     - channel c phase offset; bits 31:16 read 0
   * - 0x108 + 0x10·c
     - CTRL
     - 0
     - RW
     - 0
     - channel c bypass of the inverse-sinc FIR
   * - 0x108 + 0x10·c
     - CTRL
     - 1
     - RW
     - 0
     - channel c mute

Reads return the bank, that is, the last written value of every channel register, whether or not a sync has landed
it. Every other address is unmapped. A read or write of an unmapped address, a write to ID or STATUS, and a transfer
with HSIZE above a word or with an address not aligned to its size get the two-cycle ERROR response (HREADYOUT
low with HRESP high, then both high). Byte and halfword writes change only their byte lanes, and the tile receives
the register's whole value after the merge. The slave is little-endian: byte offset n is on HWDATA and HRDATA bits
8n + 7:8n. Written bits above a register's width are dropped.

Settings take effect at the next landing. FTW is the phase step per output sample, so the DAC carrier is
FTW/2^32 × 2 GHz. POFF shifts the phase by POFF/2^16 of a turn.

Cycle relations
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - what the ports show
   * - ``sync`` high in cycle S
     - every channel uses the new settings, with the phase restarted, from ``dac_data`` cycle S + 20 on: lane l of cycle c has phase (2(c − S − 20) + l)·FTW + POFF·2^16
   * - baseband sample x[0] of a channel in slot s0
     - DAC sample o[m] in cycle s0 + 18 + ⌊m/2⌋, lane m mod 2, on every channel (18 cycles beyond the 19.5-cycle group delay)
   * - internal landing after reset in cycle L
     - ``slot_phase`` high in L + 1, L + 3, and so on; input slots are those cycles on every channel
   * - ``bb_valid`` low in a slot
     - the channel takes a zero sample
   * - inputs outside a slot
     - ignored

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write then read of one address, back to back
     - the read returns the written value, with no wait state
   * - write to a channel register and ``sync``
     - the chain master issues writes in bus order, and the write lands with that sync on its channel if it was issued with or before the sync word; a write issued later waits for the next sync. This holds at any sync spacing, so every landing takes the same writes on every channel, and they are the first ones in bus order. The cycle at which an AHB write is issued is not fixed, since it crosses clock domains; a write completed on the bus 40 ``clk`` cycles before ``sync`` always lands, and a write completed at or after the edge that samples ``sync`` never lands with it
   * - ``sync`` high for several cycles
     - each cycle starts a landing; the last one decides, and the phase restarts at each
   * - two writes to one register before a sync
     - the later one lands; chain words keep the bus order
   * - write while the FIFO is full
     - wait states until an entry is free; no write is lost
   * - any access while the compute domain is in reset (STATUS bit 0)
     - ID and STATUS answer normally; channel registers get ERROR and hold their reset values
   * - write during fabric reset
     - none can happen: from the first ``hclk`` edge at which ``hresetn`` is low, HREADYOUT is high and HRESP is OKAY, and no transfer is taken

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - behaviour
   * - ``rst_n`` low
     - within 16 cycles every DAC port shows zero, ``slot_phase`` is low, every tile's settings and the bank's channel registers return to zero, and the FIFO is cleared. Channel accesses whose address phase comes six or more ``hclk`` cycles after ``rst_n`` falls get ERROR. An earlier one may complete with OKAY, or wait until then and get ERROR, and a write that completes with OKAY is cleared with the bank
   * - ``rst_n`` released
     - the internal reset is held for at least 64 more cycles and then released along the chains; the top then launches one internal landing. Until that landing no baseband input is taken, DAC ports show zero, ``sync`` is ignored, and channel registers answer ERROR
   * - first cycle after the internal landing
     - the first slot is the cycle after the landing, and it is taken; the first channel write after STATUS bit 0
       falls is accepted
   * - ``hresetn`` low
     - the bank, the slave and every write still in the FIFO are cleared, and the tiles keep running with their last settings, which a later sync lands again. From the first ``hclk`` edge at which ``hresetn`` is low, HREADYOUT is high and HRESP is OKAY. A write whose data phase the assertion cuts is abandoned and reaches no tile
   * - ``hresetn`` released
     - the first transfer, in the first ``hclk`` cycle after the release, is recorded. Until the internal fabric reset has ended, two ``hclk`` cycles after the release, every data phase has wait states; a channel write's data phase also waits for the FIFO clearing, which ends at most seven ``hclk`` cycles after the release

Tile ``duc_tile``
-----------------

Ports
~~~~~

====================  ===  ====  ======  =========================================================
port                  dir  bits  edge    function
====================  ===  ====  ======  =========================================================
``clk``               in   1     centre  compute clock, M5 pin
``bb_i``              in   16    north   baseband I
``bb_q``              in   16    north   baseband Q
``bb_valid``          in   1     north   sample valid
``ft_in``             in   33    north   feedthrough input
``ft_out``            out  33    south   ``ft_in`` one cycle later, under ``bb_*``
``dac_data``          out  28    south   two samples, [13:0] earlier, under ``ft_in``
``cfg_in_valid``      in   1     west    chain input, see the chain fields in :doc:`specification`
``cfg_in_hop``        in   2     west
``cfg_in_addr``       in   4     west
``cfg_in_data``       in   32    west
``cfg_in_sync``       in   1     west
``cfg_in_sync_wait``  in   2     west
``cfg_in_rst_n``      in   1     west    the tile's reset, active low, synchronous
``cfg_out_*``         out  43    east    the same fields, registered once
``scan_en``           in   1     north   scan enable
``scan_in``           in   4     north   scan chain inputs
``scan_out``          out  4     south   scan chain outputs, under ``scan_in``
====================  ===  ====  ======  =========================================================

The edges are those of a tile placed R0. The feedthrough packs a baseband sample as {valid, Q, I}, with I in bits
15:0, Q in bits 31:16 and the valid in bit 32, so that each ``ft_out`` bit lies under the baseband pin that it
drives in the tile below.

Cycle relations
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - what the ports show
   * - chain word at ``cfg_in`` in cycle t
     - at ``cfg_out`` in cycle t + 1, with ``hop`` − 1 (mod 4) and, when ``sync`` is set, ``sync_wait`` − 1 (stopping at 0)
   * - word with ``valid`` and ``hop`` = 0 in cycle t
     - the shadow register selected by ``addr`` is written at the end of cycle t + 1
   * - word with ``sync`` and ``sync_wait`` = w in cycle t
     - the tile lands in cycle Lt = t + w + 1: the active registers load at the end of Lt, from the shadow, or from
       the chain data for a shadow written at that same edge
   * - landing in cycle Lt
     - ``dac_data`` uses the new settings from cycle Lt + 13 on, lane l of cycle c with phase (2(c − Lt − 13) + l)·FTW + POFF·2^16
   * - first landing after reset, in cycle Lt
     - input slots are Lt + 1, Lt + 3, and so on; later landings keep them
   * - x[0] in slot s0
     - o[m] on ``dac_data`` in cycle s0 + 17 + ⌊m/2⌋, lane m mod 2
   * - ``cfg_in_rst_n`` low in cycle t
     - the tile is in reset from cycle t + 1 to the cycle after the release is registered: ``dac_data`` is 0, ``cfg_out_valid`` and ``cfg_out_sync`` are 0, settings clear to 0, and no input is taken until the next landing

The tile's reset must last at least 64 cycles, so that zeros flush every datapath register.
