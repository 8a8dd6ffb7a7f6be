=====================
Cyllene-DES interface
=====================

Register map
============

Registers are 32 bits wide on word addresses. An unmapped address reads as zero and ignores writes. Every access
completes with zero wait states and an OKAY response.

======= ============== ====== ==========================================================================================
address name           access fields
======= ============== ====== ==========================================================================================
0x000   ID             RO     ``32'h43590100``
0x004   APPLY          W/RO   write: bit 0 applies the link-side configuration, bit 1 the pixel-side configuration.
                              read: bit 0 link apply busy, bit 1 pixel apply busy
0x008   SNAP           W/RO   write: bit 0 snapshots the link-side counters, bit 1 the pixel-side ones, bit 2 clears the
                              counters of the requested sides once captured. read: bit 0 link snapshot busy, bit 1
                              pixel snapshot busy
0x00C   STATUS         RO     bit 0 locked, bit 1 stream 0 aligned, bit 2 stream 1 aligned
0x010   IRQ_STATUS     RW1C   bits 7:0 link events: lock lost, lock gained, framing discard, uncorrectable codeword,
                              packet error (header, CRC or pointer), routing error (unmapped VC or position),
                              overflow 0, overflow 1. bits 11:8 pixel events: underflow 0, underflow 1, realign 0,
                              realign 1
0x014   IRQ_ENABLE     RW     same bits as IRQ_STATUS; ``irq`` is the OR of the enabled status bits
0x020   STREAM_EN      RW     bit 0 stream 0, bit 1 stream 1 (both sides)
0x040   CTX0 .. CTX7   RW     0x040 + 4i: bit 0 enable, bits 7:4 VC ID, bit 8 target stream. Contexts from ``NUM_VC``
                              up read as zero and ignore writes (link side)
0x080   S0_H_ACT_FRONT RW     bits 11:0 horizontal active pixels (both sides), bits 27:16 front porch (pixel side)
0x084   S0_H_SYNC_BACK RW     bits 11:0 HS width, bits 27:16 back porch (pixel side)
0x088   S0_V_ACT_FRONT RW     bits 11:0 active lines (both sides), bits 27:16 front porch lines (pixel side)
0x08C   S0_V_SYNC_BACK RW     bits 11:0 VS width in lines, bits 27:16 back porch lines (pixel side)
0x090   S0_POLARITY    RW     bit 0 HS active high, bit 1 VS active high (pixel side)
0x094   S0_FILL        RW     bits 23:0 fill colour, R in bits 23:16 (pixel side)
0x0C0   S1_*           RW     stream 1, the same six registers at 0x0C0 to 0x0D4
0x100   TRK_CTRL       RW     bit 0 tracking enable, bit 4 master stream, bits 11:8 kp_shift, bits 15:12 ki_shift
0x104   TRK_NOMINAL    RW     bits 23:0 nominal FFW
0x108   TRK_FFW_MIN    RW     bits 23:0 lowest FFW
0x10C   TRK_FFW_MAX    RW     bits 23:0 highest FFW
0x200   CNT_LINK0..19  RO     0x200 + 4k: link-side snapshot counter k in bits 15:0 (order in the table below)
0x280   CNT_UNDERFLOW0 RO     pixel-side snapshot
0x284   CNT_UNDERFLOW1 RO     pixel-side snapshot
0x288   CNT_REALIGN0   RO     pixel-side snapshot
0x28C   CNT_REALIGN1   RO     pixel-side snapshot
0x290   SNAP_FFW       RO     bits 23:0 ``pll_ffw`` at the pixel-side snapshot
0x294   SNAP_OCC0      RO     bits 9:0 stream 0 occupancy in words at the snapshot
0x298   SNAP_OCC1      RO     bits 9:0 stream 1 occupancy in words at the snapshot
======= ============== ====== ==========================================================================================

Link-side counters, k = 0 to 19: lock losses, framing discards, corrected codewords, uncorrectable codewords,
packets with a good CRC, header errors, CRC errors, pointer errors, packets of unmapped VCs, position errors,
overflows of stream 0, overflows of stream 1, then good packets of contexts 0 to 7. Every counter is 16 bits and
saturates.
