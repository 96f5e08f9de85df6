=========================================
Top route 3: slew repair by routed ECO
=========================================

Top sign-off 2 failed ``electrical`` on one net, from tile 2's ``color_req_addr[18]`` pin to its crossbar request
register 62 um to the east, 1.2 ps over the 320 ps slew limit at SS. The layout repairs slew on its placement
estimate, and the routed wire came out slower than that estimate.

Two fixes were tried.

* A slew margin of 10% at placement (``SLEW_MARGIN``, run rpc_top-route-3a, on the working tree after 0b6bb47).
  The placement changed throughout, the tree builder put the tile clock pins at 410 to 422 ps, and the routed
  top ended at -25.3 ps setup and -0.3 ps hold. It was not kept.
* A scripted ECO on the routed database (kept). ``make eco-top`` runs ``flow/eco_slew.tcl`` between the route
  and final stages. It extracts the routed top, lists every pin within 20 ps of the 320 ps limit, puts a BUFx8
  halfway between each such net's driver and its worst load, legalizes the new buffers with every other cell
  locked, and routes the changed nets again. The margin is wide because the flow's extraction and sign-off's
  differ by a few ps either way.

The layout of Top route 2 was rebuilt from the same inputs, which gave the same figures, and the ECO then
buffered five nets:

.. code-block:: text

   Slew repair: 5 nets within the margin
   Slew repair: _016579_ buffered by eco_slew_032997 at 274.968 97.8365
   Slew repair: _032922_ buffered by eco_slew_132998 at 384.093 88.965
   Slew repair: net2530 buffered by eco_slew_232999 at 365.6615 96.66
   Slew repair: _033009_ buffered by eco_slew_333000 at 382.176 93.69
   Slew repair: _016573_ buffered by eco_slew_433001 at 276.183 99.0635

Detailed routing of the changed nets ended with no violation after 12 passes. On the new wires no pin comes
within 20 ps of the limit. The final stage's slack was unchanged at +20.1 ps setup at SS and +3.2 ps hold at
FF, and the routed and database checks pass. The whole sign-off of this layout is Top sign-off 3.

On a copy of the first top layout, the same script with the buffer beside the driver in place of halfway made
one net slower (334 to 389 ps), because the new buffer was weaker than the driver it followed.
