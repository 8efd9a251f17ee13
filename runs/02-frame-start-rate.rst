Sustained rate at frame start
=============================

The workload run of the bench sends one 8-line band of both eyes from frame
start with a lens mesh and a fabric of 100 cycles with jitter, and counts
46,080 pixels over the cycles from the enable write to the last pixel. Full
rate is 23,040 cycles, so the goal of 1.9 pixels a cycle leaves 1,210 cycles
for the start of the frame. After the first pixel each eye ran at one pixel a
cycle in every run below; the whole shortfall was the start.

==========================================  =========  ================  ===========
change                                      workload   latency 200 run   first pixel
                                                                         (left/right)
==========================================  =========  ================  ===========
first RTL, one vertex bus for both eyes     1.8478     not run           1,435/1,899
one vertex bus per eye                      1.8645     1.8758            1,608/1,676
earliest-deadline tile requests             1.8957     1.9108            765/781
pixel issues when its own tiles are valid   1.8997     1.9120            730/718
mesh rows 0 and 1 broadcast together        1.9012     1.9151            714/698
==========================================  =========  ================  ===========

Diagnosis. A probe on the first block of every slice showed that the fabric
port, at one beat a cycle, is the bottleneck at frame start: the first blocks
of the eight slices need 58 tiles (928 beats) with this mesh, and under round
robin the prefetch tiles of blocks 1 to 3 of some slices went between the
block-0 tiles of others, so slice ``l0``'s first block was complete only 1,585
cycles after frame start. The eye's port needs strip 0 first and strip 3
192 cycles later, so the band ends about 22,848 cycles after strip 3's first
block is ready.

Fixes, in order. Each tile request carries its box's block number modulo 16 and
the spine serves the earliest deadline (block, then strip) first. A pixel now
waits only for its own tiles (and for its box to be walked), not for the whole
box, which overlapped strip 3's block with the arrival of its last tiles. Mesh
rows 0 and 1 now go out interleaved, so the first request leaves 24 cycles
earlier (first fabric request at cycle 62 after frame start instead of 86).

The last figure leaves about 15 cycles of margin over the band (0.06%). What
remains is port time: strip 3's last block-0 tile arrives about 1,100 cycles
after frame start, and its first pixel needs its fifth tile.
