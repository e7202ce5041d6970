Slice placement after the descriptor staging
============================================

The RTL of commit ``964dca4`` adds a staging register between the two
descriptor queues and the port register, and selects the queue there. Placed
with the settings of the routed runs (26 chains of 232 or 233 flops, hold
margin 20 ps), the slice misses at one endpoint before the clock tree:

================================  ==========  ==========
Figure                            Placement   Clock tree
================================  ==========  ==========
Worst setup slack at SS (ps)      -32.8       19.0
Total negative slack (ps)         -32.8       0
Worst hold slack at SS (ps)       19.8        22.3
================================  ==========  ==========

::

    u_desc_low.read_select[31]/QN   fanout 15   152.5
    load_slew2833/Y (BUFx5)                     251.7
    _25043_/Y (OA332x2)              22 fF      405.1
    load_slew2838/Y (BUFx3)                     487.4
    _25045_/Y (AND4x1)                          619.6
    _25049_/Y (AND5x1)                          703.6
    _25054_/Y (AND5x1)                          805.0
    _25055_/Y (OA33x2)                          866.8
    stage_data[29]/D                            904.9   required 872.1   slack -32.8

The path is the 32-entry one-hot read of the low queue. Each select bit
reaches all 42 bits of its entry, and the entries spread over much of the
south band, so two slew buffers and 22 fF wires take 250 ps before the
AND-OR tree. Repair after the clock tree closes it, and the miss is within
the 47 ps allowed at placement. A read split into two registered halves of
16 entries would remove it at the source.
