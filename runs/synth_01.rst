synth_01: first synthesis and the word width
============================================

The first synthesis of the whole RTL at ``PACK_WIDTH`` 256, with the flow's
synthesis settings (``CORNER`` WC, ``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS``
``-noabc``, LVT, RVT and SLVT), gave 19,779 cells and 18 macros. From
``synth_stat.txt``::

       16  4.4E+03   fakeregfile_128x64
        2  458.648   fakeregfile_64x64
   Chip area for module '\frl_tx': 7801.158960
     of which used for sequential elements: 1421.433360 (18.22%)

The plan estimated about 50,000 cells and accepts ``PACK_WIDTH`` from 128 to
256, with the word width moving the count most. 256 is the widest accepted
value and already the nearest to 50,000, so we keep it. The unit syntheses
agree: the packer has 3,859 cells at 256 and 2,927 at 128, the video FIFO
1,731 and 1,631, so 128 would only move the count further away.

.. list-table::
   :header-rows: 1

   * - ``PACK_WIDTH``
     - packer cells
     - video FIFO cells
     - block cells
   * - 256
     - 3,859
     - 1,731
     - 19,779
   * - 128
     - 2,927
     - 1,631
     - not synthesized whole

The count is well under the estimate, which moves the floorplan (see
floorplan_01). No logic was added to reach a size.
