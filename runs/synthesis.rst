First synthesis and the decoder count
=====================================

The first synthesis of the whole RTL at ss_100C_1v60 (``make synth``, flat,
registers kept by name and polarity, clock gates and the hub kept as written)
gave the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - instances
     - 36,035
   * - registers
     - 13,099
   * - standard-cell area
     - 428,278 um2
   * - macro area (ten SRAMs)
     - 2,657,733 um2

The plan's estimate was 36,000 instances. DECODERS stays at 8, the only value
that keeps full rate and that the window accepts, so the count needs no
adjustment. The playback side holds about 30,000 of the instances, and the line
buffer alone 6,500 registers, since every slot keeps its token starts and
running counts for all three entry offsets.

The scan swap at the floorplan replaced 13,084 flip-flops with their scan
twins and added 81,885 um2 (19%). Five registers stay plain: the two dividers,
their reset-capture register and the two stages of the rst_n synchronizer.
