..
   ============================================================================
   027_release_2_0_rebuild.rst  --  release 2.0 rebuilt from a clean checkout
   ============================================================================

==================================================
Run 027: Release 2.0 rebuilt from a clean checkout
==================================================

Release 2.1 keeps release 2.0's RTL, outline and pin map, and release 2.0
stays buildable from its commit. Commit d60ea52 was cloned into an empty
folder and built with ``make gds`` (8 router threads, as the Makefile
sets). A layout run of release 2.1 shared the machine for the first ten
minutes.

.. code-block:: text

   git clone; git checkout d60ea52; make gds      exit 0, about 13 min
   md5sum build/flow/6_final.def
   bcfa6da22ceed06c0e2fe75e7f214de9  build/flow/6_final.def

The DEF equals the release layout of runs 022 and 024 byte for byte. The
same folder's 6_route.odb was the start of the decap trial (run 028).
