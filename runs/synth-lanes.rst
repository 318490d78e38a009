Synthesis at both lane counts
=============================

The requirements accept 6 to 12 MAC lanes and ask for about 50,000 placed cells. Both settings were
synthesised with the flow's own script (``make synth`` and ``make synth LANES=6``, flow/synth.tcl,
LVT and SLVT, inferred clock gates) on the RTL of commits 6249db0 and 7a0887f, which differ only
inside the MAC array and register file.

==================  ============  ============
Module              LANES = 12    LANES = 6
==================  ============  ============
weight_generator    29,905        29,902
mac_array           16,549        9,512
window_regfile      7,422         4,036
resampler (rest)    5,362         5,360
Total cells         59,238        48,810
Cell area (um2)     10,800        9,415
==================  ============  ============

The first placement at LANES = 12 (flow run of 14:12, before scan stitching changes) held 64,585
instances, of which 3,702 are tap cells, so repair and tie cells added about 3% to the synthesised
count. On that basis LANES = 12 places about 61,000 cells and LANES = 6 about 50,000.

LANES is set to 6, the setting nearest the specification's size. The lanes are not what sets the
size here: the weight generator (four tap units and six normalisation multiplies, which both
settings share) is half of the design, so halving the lanes saves only 18% of the cells.

At LANES = 6 a sample takes six cycles, which the requirements accept (one sample every 36/LANES
cycles). The goal was first locked at 3.0 cycles per sample, the LANES = 12 figure, and listed as open
in signoff/pending; it now stands at 6.0, one sample every 36/LANES cycles at LANES = 6.
