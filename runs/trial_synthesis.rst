.. ------------------------------------------------------------------
.. trial_synthesis.rst : first synthesis and the MAC_LANES choice
.. ------------------------------------------------------------------

===========================================
Trial synthesis and the choice of MAC_LANES
===========================================

1. Cell counts
==============

The partition was synthesized at full size with ``make synth-part`` (Yosys,
hierarchy kept, ABC mapped for delay with the slow Liberty, every flop a scan
flop). The count with MAC_LANES = 1 came from a scratch copy of the package.
Buffers inserted by ABC are removed at the floorplan and are not counted.

The counts of the first synthesis and of the RTL as committed are listed below.

+----------------------------+-----------+--------+----------------+
| Netlist                    | Cells     | Flops  | Area (um2)     |
+============================+===========+========+================+
| first RTL, MAC_LANES = 2   | 26,308    | 3,555  | 791,125        |
+----------------------------+-----------+--------+----------------+
| first RTL, MAC_LANES = 1   | 22,393    | 3,408  | 741,370        |
+----------------------------+-----------+--------+----------------+
| current RTL, MAC_LANES = 2 | 27,249    | 3,703  | 812,312        |
+----------------------------+-----------+--------+----------------+
| current RTL, MAC_LANES = 1 | 23,392    | 3,548  | 761,231        |
+----------------------------+-----------+--------+----------------+

Both values miss the planned 16,000 cells per partition. The specification's
rule takes the lane count that comes nearer, so MAC_LANES is set to 1. The loop
bound then becomes 600 + 512 = 1,112 cycles, against the 834 derived for one
lane. The planned partition size is corrected to about 23,000 cells in the
specification; the locked limit of 32,000 cells still holds with margin.

The difference against the plan comes mainly from the multipliers, each split
into 8 x 8 partial products over two stages, and from the eight 8-sample buffers
with their 16-bit multiplexers. The kit has no enable flop, so every held
register costs a multiplexer per bit.

2. Placement at each lane count
===============================

The partition was placed with ``make place-part`` on 8 threads. The outline
follows the synthesized area at 52% utilization, so it shrank with one lane.

+-----------+--------------------+----------+----------+--------------+
| MAC_LANES | Die (um)           | WNS (ns) | TNS (ns) | Area (um2)   |
+===========+====================+==========+==========+==============+
| 2         | 1,067.04 x 1,595.16| +0.212   | 0        | 822,432      |
+-----------+--------------------+----------+----------+--------------+
| 1         | 1,033.92 x 1,546.02| +0.118   | 0        | 774,482      |
+-----------+--------------------+----------+----------+--------------+

Both meet the placed target of -0.375 ns. The worst path at one lane is still in
the update unit, from an operand register through the split high-half sum. The
outline is recomputed at every synthesis until the RTL is frozen, and
utilization reads 49% before the clock tree and repair add their cells.

The placed partition is pictured in ``img/hpd_part_place.png``. The loop band
carries the demodulator, update and rebuild between the capture and coefficient
SRAMs, and the playback buffers fill the band between the waveform SRAMs.
Nothing was checked beyond placement: no clock tree, routing, DRC or IR drop.
