window-size: choice of WINDOW_BITS
==================================

The window sets the size of the pass engines, and the plan asks for the value
within 20 to 48 that comes nearest 48,000 placed cells, counting the clock
tree, repair and hold buffers.

==============================  ===========  ==============  =====================
Run                             Window       Synthesized     Placed cells
==============================  ===========  ==============  =====================
``trial-place-1`` and rerun     32           42,555          45,469
scratch placement of b563064    44           43,598          46,802
``route-w32`` (after tree,      32                           46,347
hold repair and ECO)
``final-w46``                   46           43,952          47,968
==============================  ===========  ==============  =====================

Placement gave about 111 cells a window bit. At 32 the clock tree, hold repair
and ECO added 878 cells to the placed count, so 46 was estimated at about
47,900 and 48 at about 48,130, and 46 was taken. The routed database at 46
holds 47,968 placed cells, of them 242 clock buffers and 897 hold buffers.

The model's quality figures change little between windows of 20, 32 and 48
(specification, Quality of the window), so the choice costs nothing in
reliability. The bench vectors were regenerated at 46; three of the nine
cases change.
