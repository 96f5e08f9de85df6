===========
Release 1.0
===========

Release 1.0 is not made. Its candidate is commit 638a2f8, whose whole run (``make signoff`` in a fresh clone
with an empty build folder, Tile sign-off 4 and Top sign-off 5) ended as follows:

.. code-block:: text

   SIGNOFF PASS rpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rpc_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, record
   make signoff: failed: signoff-top flat-timing

The release runs with ``--release`` were not made on it, because the top is not signed off: the release bars fail
on any open item, and the top has two.

What stands open
================

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Record
   * - Top DRC, ``rule/M6.W.2`` and ``rule/V7.M7.EN.1``
     - 278 and 42 markers in 330 of 1,650 windows, all at the via stacks over the tiles
     - Top sign-off 5
   * - Flat timing at SS
     - 22 hold slacks of the last tile's east chain differ from the views by up to 13.2 ps
     - Flat timing 2
   * - Further DRC draws of the top
     - not run on the final layout
     - Top sign-off 5

What a release takes
====================

From a clean checkout of the release commit, with the sign-off command installed:

.. code-block:: text

   make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record
   signoff run signoff/rpc_tile.toml --release -j 12 --out build/release-tile
   signoff run signoff/rpc_top.toml --release -j 12 --out build/release-top
   make handoff

The release runs compare their figures with the record that the first command writes, so the record must come
from a run of its own. ``make handoff`` then collects the views into ``build/handoff/``, which
``doc/integration.rst`` describes. On commit 638a2f8 the whole run took 99 minutes on twelve threads, and its
hand-off collection passed.
