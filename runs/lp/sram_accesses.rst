=============================
SRAM accesses at the workload
=============================

Step 4 of the low-power revision cuts a macro enable only where an access's data is taken by no register. This
record counts every access of the seven macros in the bench's ``+test=workload`` case, follows each access's data
to the register that takes it (and, for the line buffers, to the panel), and prices the accesses from the kit's
SRAM Liberty at the typical corner. The RTL, bench and cases are those of commit ``b0bb649`` as ``design.json``
lists them. No RTL was changed.

What was run
============

The locked bench was built with Verilator 5.046 and the options that ``tests/grade/block_cases.py`` uses, with the
kit's behavioural macro models and ``tests/stream/sg13g2_slgcp_1.sv``, under a separate monitor top that instantiates
``cyllene_des_tb`` unchanged. At each falling edge of ``link_clk`` and ``pix_clk`` the monitor writes the pins that
every macro samples at the next rising edge (MEN, WEN, REN, ADDR, DIN, mask), the decoder buffer's
``capture_valid`` and ``capture_bank``, the unpacker's ``capture_valid``, ``pop``, ``head``, ``refetch`` and
``flush``, and the cause of the packer's next write. A script then replays the trace:

- A decoder read at edge k is taken when ``capture_valid`` is set and ``capture_bank`` names the bank at edge k+2,
  where ``dec_data`` loads the captured word.
- A line-buffer read at edge k is taken when the unpacker's ``capture_valid`` is set at edge k+2, so that the window
  (``w0`` to ``w2`` and ``held``) takes the word. The window loads ``capture`` in other cycles too, but only a valid
  capture counts in ``held``.
- A shadow of each line buffer holds the writer of every byte. A write counts as read when a taken read covers one
  of its bytes before the byte is written again, and as shown when a pixel popped from the window carries one of
  its bytes.

The monitor top and the script were kept in the build folder and are not part of the repository. All eleven cases
of the bench passed with the monitor in place. The workload run lasts 137,522 ns (16,160 link cycles, 13,752 pixel
cycles), the length of the sign-off's workload, and the duties of every macro's MEN, WEN and REN agree with revision
B's activity file (run 41) to four places.

Energy in the kit's models
==========================

The clock pin carries the access energy, on its rising edge only, by the state of MEN, WEN and REN. The falling edge
costs nothing in every state.

=============== ============ ============ ===================================================================
MEN WEN REN     64x64 (pJ)   512x32 (pJ)  where this state occurs in the block
=============== ============ ============ ===================================================================
1 1 0           50.4983      42.3165      write
1 0 1           39.0507      36.0099      read
1 1 1           56.8028      47.6101      never (write with the written data on DOUT in the model)
1 0 0           0            0            never (the wrappers drive REN as the inverse of WEN)
0 0 0           0            0            never
0 0 1           0.2514       0.3230       decoder bank and line-buffer port A between accesses
0 1 0           2.5876       0.5389       line-buffer port B between accesses (``mem_we`` rests high)
0 1 1           2.0967       1.2182       never
=============== ============ ============ ===================================================================

Every input pin's toggle also costs energy, with MEN and without it. DOUT and DLY cost nothing, the BIST pins are
tied, and leakage is 49.5 nW (64x64) and 318.9 nW (512x32).

====== ================ ================ ================ ================
pin    64x64 with MEN   64x64 without    512x32 with MEN  512x32 without
====== ================ ================ ================ ================
ADDR   0.1081 / 0.0900  0.0113 / 0.0034  0.0106 / 0.0054  0.0143 / 0.0003
WEN    0.0813 / 0.1338  0.0062 / 0.0066  0.0046 / 0.0040  0.0044 / 0.0043
REN    0.5700 / 0.0499  0.0052 / 0.0035  0.0061 / 0.0022  0.0063 / 0.0027
MEN    0.1712 / 0.0852  0.1712 / 0.0852  0.0874 / 0.0053  0.0874 / 0.0053
DIN    0.2390 / 0.0965  0.2174 / 0.0952  0.1133 / 0.0512  0.1175 / 0.0489
BM     0.2390 / 0.0965  0.2174 / 0.0952  0.1133 / 0.0512  0.1175 / 0.0489
====== ================ ================ ================ ================

The figures are rise / fall energies in pJ per toggle of one bit.

An enabled cycle without access costs nothing in these models, as the plan says, but the wrappers never produce
it. A cycle without access here is a disabled one with REN high (or WEN high on port B) and costs 0.25 to 0.54 pJ.
A data or mask bit that toggles costs nearly the same whether the macro is enabled or not.

Accesses at the workload
========================

Rates are per cycle of the port's own clock over the whole run. While traffic flows, each decoder bank takes 0.326
writes and 0.326 reads per link cycle, each packer 0.219 writes per link cycle, and each unpacker 0.271 reads and
0.270 fill writes per pixel cycle. "Sign-off" is the instance's total in revision B's per-instance power report,
and "from the states" is the same run priced with the states and pin toggles as they occur.

=========================================== ======== ======== ============== ============== ======== ===========
decoder bank                                enabled  writes   reads taken    writes read    sign-off from the
                                            /cycle   /cycle                                 (mW)     states (mW)
=========================================== ======== ======== ============== ============== ======== ===========
``u_rs_decoder.u_buffer.u_bank0.u_macro``   0.588    0.294    4,750 of 4,750 4,750 of 4,750 2.863    3.466
``u_rs_decoder.u_buffer.u_bank1.u_macro``   0.582    0.291    4,700 of 4,700 4,700 of 4,700 2.837    3.434
``u_rs_decoder.u_buffer.u_bank2.u_macro``   0.582    0.291    4,700 of 4,700 4,700 of 4,700 2.837    3.434
=========================================== ======== ======== ============== ============== ======== ===========

The decoder reads each bank as often as it writes it, and all 14,150 words reach ``dec_data`` and the descrambler,
whose history takes the parity word too. Bits 63 to 42 of every read go to ``dout_unused`` and no register, but the
models price an access and not its bits, and those bits are constant.

====== ======== ============ ============ ============ ======== ===========
stream macro    port A       port B       port B fill  sign-off from the
                writes per   reads per    writes per   (mW)     states (mW)
                link cycle   pixel cycle  pixel cycle
====== ======== ============ ============ ============ ======== ===========
0      u_lb_hi  0.196        0.224        0.261        2.596    3.005
0      u_lb_lo  0.196        0.224        0.261        2.642    3.050
1      u_lb_hi  0.196        0.224        0.261        2.595    3.004
1      u_lb_lo  0.196        0.224        0.261        2.642    3.050
====== ======== ============ ============ ============ ======== ===========

====== ======== ============== ============== ============== ============
stream macro    reads taken    reads shown    packer writes  fill writes
                                              read           read
====== ======== ============== ============== ============== ============
0      u_lb_hi  3,075 of 3,078 3,072 of 3,078 3,072 of 3,163 0 of 3,584
0      u_lb_lo  3,075 of 3,078 3,072 of 3,078 3,072 of 3,101 0 of 3,584
1      u_lb_hi  3,075 of 3,078 3,072 of 3,078 3,072 of 3,162 0 of 3,584
1      u_lb_lo  3,075 of 3,078 3,072 of 3,078 3,072 of 3,104 0 of 3,584
====== ======== ============== ============== ============== ============

Each stream reads 3,078 words. Port A never reads. Port B writes the fill colour 3,584 times per stream, 512 times
when the stream is enabled and once behind every word read, so each line-buffer word is written twice and read
once. The low macros' packer-write counts leave out the writes whose mask has no byte in their half.

Accesses whose data is not used
===============================

"Liberty" is the accesses' energy per access times their count, over the run. "Sign-off" is what the sign-off's
figure would lose without those accesses (see How the sign-off forms macro power).

=== ================================================== ========== ============ ======= ======== ==========
row accesses                                           per stream per cycle    Liberty sign-off enable cut
                                                                               (mW)    (mW)
=== ================================================== ========== ============ ======= ======== ==========
1   fill writes on port B, none read, four macros      3,584      0.261 pixel  4.41    3.63     none
2   part-filled words written in an idle cycle, then   91 and 90  0.0056 link  0.11    0.08     none
    written whole before any read
3   of row 2, low-half writes with an empty mask       62 and 58  0.0037 link  0.037   0.028    see below
4   reads dropped in flight at the frame-end refetch   3 and 3    0.0004 pixel 0.006   not      none
    or a seek, and reads left in the window unshown                                    formed
5   decoder accesses                                   0          0            0       0        none
=== ================================================== ========== ============ ======= ======== ==========

The cut for row 3 is the low macro's port A enable taken as ``a_en`` and any bit of ``a_mask[31:0]`` (and the high
macro's with ``a_mask[63:32]``, which had no empty write in the run). Per line-buffer macro, row 1 costs 1.10 mW,
row 2 0.028 mW and row 4 0.002 mW by the Liberty, and nothing is spent on unused accesses in a decoder bank.

The fill writes are part of the function. The specification has the pixel side write the fill colour into each word
after reading it, so that a pixel that the packer skips reads back as the fill colour on the next pass. The workload
has no skipped pixel, so none of its fill bytes is read, but four other cases show them on the panels (below).
Whether a word will need its fill depends on the packer's next pass over it, about half a ring later, so no
condition known to the pixel side when it clears can drop the write. The model's write with REN high returns the new
data, so the read and the fill write cannot share one access either. Removing them needs another way to give skipped
pixels the fill colour, a change of function that the plan would have to review.

The idle-cycle write of a part-filled word lets a frame of any size end cleanly. In the workload every such word is
completed and written whole before the unpacker reads it, but in the ``packets`` and ``startup`` cases the unpacker
reads the last word of a frame from such a write. The packer cannot tell a frame's last word from a pause inside a
line, so an enable cut would need the router's frame count. The only cut of step 4's kind that keeps the function is
a per-macro write enable on the byte mask, worth 0.037 mW.

Pin activity without an access, outside step 4:

- The decoder's write data register feeds all three banks and changes every link cycle, while two banks are not
  written. Holding each bank's DIN except while it is written saves 0.69 mW by the Liberty (0.70 mW by the
  sign-off), less the registers or gates that it needs. The DIN nets' own switching, which the report charges to
  their drivers, is not counted.
- The idle states with REN or WEN high cost 0.27 mW over the seven macros. Driving REN and WEN only with MEN in the
  wrappers removes it.
- The packer loads its data and mask pin registers every cycle, not only for a write: 0.11 mW.

How the sign-off forms macro power
==================================

The sign-off's macro figures (19.01 mW) are reproduced to 0.1 uW per macro from revision B's activity file by
taking each internal-power condition's probability as the product of its pins' duties, as if MEN, WEN and REN were
independent. Because REN is the inverse of WEN here, this prices a plain write on 5% of a decoder bank's cycles
against the 29% that occur, and a write with read-through and an enabled idle cycle on 12% each, where neither
occurs. On a line buffer's port A, which never reads, it prices writes on 4% of the cycles against 20%, and reads
on 13%. Priced with the states as they occur, the seven macros draw 22.44 mW (decoder 10.33, line buffers 12.11),
3.45 mW above the sign-off's figure.

A change to the macros' enables therefore moves the sign-off's figure by amounts that do not follow the energy.
Driving REN and WEN only with MEN in the wrappers saves 0.27 mW of energy but would lower the sign-off's figure by
8.44 mW. Any macro change must be judged by its access counts and the Liberty's energy per access, with the sign-off's
figure reported beside it and not taken as the saving.

Other cases
===========

Counts per run, stream 0 / stream 1, with the same monitor. "Idle writes read" counts part-filled words written in
an idle cycle that the unpacker read before the packer rewrote them, and "fill shown" counts fill writes whose bytes
reached a panel.

============== ======== ============== ============= ============= ============ ============= =============== ==========
case           run (us) decoder reads  decoder       packer writes idle writes  idle writes   reads taken     fill shown
                        taken          writes unread               (read)       read          of reads
============== ======== ============== ============= ============= ============ ============= =============== ==========
workload       137.5    14,150/14,150  0             3,163 / 3,162 91 / 90      0 / 0         3,075 / 3,075   0 / 0
fec_single     154.9    16,150/16,150  0             2,961 / 2,958 81 / 78      0 / 0         2,884 / 2,884   0 / 0
fec_multi      206.1    22,050/22,050  0             3,587 / 3,530 100 / 93     0 / 0         4,038 / 4,037   549 / 599
framing        206.8    21,600/21,600  17            3,945 / 3,888 107 / 105    0 / 0         4,038 / 4,038   195 / 251
packets        218.5    23,450/23,450  0             2,943 / 3,359 93 / 252     3 / 3         3,190 / 3,190   340 / 84
overflow       129.3    13,200/13,200  0             2,024 / 2,252 56 / 76      0 / 0         1,874 / 1,161   0 / 0
config         257.3    27,950/27,950  0             5,328 / 2,662 144 / 70     0 / 0         5,192 / 2,594   0 / 0
ahb            167.0    15,942/15,944  56            2,665 / 2,628 73 / 69      0 / 0         2,332 / 2,310   0 / 0
track_open     300.0    32,850/32,850  0             2,370 / 2,370 66 / 66      0 / 0         2,307 / 2,307   0 / 0
track_closed   191.9    20,400/20,400  0             3,567 / 3,544 111 / 88     0 / 0         3,461 / 3,461   0 / 0
startup        199.0    21,200/21,200  0             1,844 / 1,315 59 / 40      2 / 1         1,914 / 1,276   128 / 0
============== ======== ============== ============= ============= ============ ============= =============== ==========

The decoder writes that are never read belong to codewords cut short by a loss of lock (``framing``) or a reset
(``ahb``), and the two reads not taken in ``ahb`` were in flight at that reset.

Conclusion
==========

Every read's data is taken: all 14,150 decoder reads, and 3,075 of 3,078 line-buffer reads per stream, the other
three being dropped at the frame-end refetch or a seek (0.006 mW with the three left in the window). Writes that are
never read do exist. The pixel side's fill writes, 0.261 per pixel cycle on each line-buffer macro, cost 4.41 mW by
the Liberty (3.63 mW in the sign-off's way) and none is read in the workload, but the function needs them for skipped
pixels and no enable condition can tell which ones will be needed. The packer's idle-cycle writes of part-filled words
(0.11 mW) are needed for a frame's last word. The one enable cut that keeps the function is the low or high macro's
port A enable gated by its half of the byte mask, 120 writes in the run, 0.037 mW, about 0.06% of revision B's
64.12 mW. Step 4 therefore has nothing material to take. The largest function-neutral macro item is the decoder
banks' DIN toggling while they are not written (0.69 mW), which is pin activity and not an access.

Not checked
===========

The counts come from the RTL, not the gate-level run, although their duties match the sign-off's activity file. All
energies are the kit's typical-corner Liberty for the macros, an abstract model, so the figures are estimates. A
pin toggle is priced by MEN in the cycle that it starts, and the DIN nets' switching outside the macros is not
counted.
