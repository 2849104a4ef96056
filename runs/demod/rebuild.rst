Partition rebuilt from a clean clone
====================================

The partition's layout of the first RTL freeze (clean build of commit
``cedc32a``, ``frozen.rst``) is the one the top and the sign-off read. Later
commits changed only the top's RTL, the bench, the documents and the top's
flow, and the partition now takes its sources from its own design file
(which leaves out the top's reset wrapper). To show that the committed flow
still builds that layout, a clean clone of commit ``72dc060`` ran ``make
demod THREADS=6``, the thread count of the frozen build, into an empty build
folder.

.. list-table::
   :header-rows: 1

   * - file
     - against the frozen build
   * - ``1_synth.v``, ``3_place.def``, ``6_final.v``, ``6_final.def``
     - identical
   * - ``6_final_slow.spef``, ``views/demod.lef``, ``views/demod_slow.lib``
     - identical
   * - ``6_final.gds``
     - same layout (``strmcmp`` finds no difference); the bytes differ
       only in the time stamps of the stream records

The run took 10 minutes on six threads beside other work. The typical and
fast views and the shift-mode files were not compared. The commits after
it change no file that the partition's stages read, apart from the
technology set-up's generator, whose partition files (``rc.tcl`` among
them) come out byte for byte as before.
