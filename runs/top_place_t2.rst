T2: top-level placement on the one-engine slice
===============================================

``vtu`` on the RTL of commit 6cd8faf, with the slice's abstract and timing views written one corner per session from the placed database of run S2. The die stays 747.90 x 373.95 um, because it is sized from the slice's 332.64 um width. As placed, the spine is 80.46 um wide, the ray corridor 31.32 um and the plain channel between the eastern slices 11.88 um. Slices NW, SW, NE and SE are placed R0, MX, MY and R180, every signal pin on its M4 track. The upper-node SRAMs form a 2 x 2 block at the centre of the spine, the left pair R0 with pins west and the right pair MY with pins east.

The 516 input, skid and hit registers of the ray port were held within 30 um of the west edge through global placement. Packed 10 um deep in run T1 they caused the 1,047 overflow; spread over 30 um the global route has none::

    Total         19820821        934989            4.72%             0 /  0 /  0

Timing at SS after placement repair, with ideal clocks and the slice's placed (unrouted) views::

    -51.4  match_key[4]_reg -> match_key[10]_reg
    -51.3  match_key[4]_reg -> match_key[20]_reg
    -50.5  match_key[4]_reg -> u_upper_cache.g_queue[3].g_entry[0].stored[20]_reg
    tns max -985.70
    wns max -51.36

This is within 5% of the period. The failing paths are the descent queue's root match on its own head: a compare against 16 entries, a select and the head update in one cycle, about 24 gates. The RTL fix is to register the match result before the head update.

Not judged in this run: the SRAMs' views are typical only (10% derate), the slice's views come from an unrouted database, and the top's own scan outputs have no timing arcs until the chains are stitched.

.. image:: images/vtu_place.png
