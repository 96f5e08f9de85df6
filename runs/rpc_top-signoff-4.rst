=========================================
Top sign-off 4: OPEN on the listed drop
=========================================

Top sign-off 3 was repeated on the same layout (Top route 3, commit b599867) with ``make signoff-top
SIGNOFF_FLAGS=--record`` on twelve threads, with the VDD drop listed in ``signoff/pending`` from the start. It
took 80 minutes. Every figure came out as in Top sign-off 3, and the verdict is OPEN, because the only failing
item is the listed one. ``runs/rpc_top-signoff-4.txt`` holds the check lines as printed.

.. code-block:: text

   OPEN  ir           1 of 2 items passed, 1607 s
           fail drop/VDD: 2.3706 % (at most 2), 16.6 mV at g_lane[15].u_tile (726.504, 155.362) [open: ...]
   PASS  drc          3 of 3 items passed
           note: the deck ran on 330 of the die's 1650 windows; --seed draws others
   SIGNOFF OPEN rpc_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

The DRC deck checks a fifth of the die's windows of 10 um, drawn with a bias to those with more wires, so 1,320
windows were not checked. Top sign-off 3 ran the same 330 windows. The figures of both runs are in Top sign-off 3.
