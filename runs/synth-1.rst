==========================================
synth-1: first synthesis count
==========================================

The first synthesis of the full RTL (four splitter lanes, 512 records, 2,048 QPs, ten
macros) ran on the restricted libraries with the flow's area script for ABC, Booth
multipliers and RVT before LVT. The synthesis report read as follows.

::

    Instances                             43964
    Standard cells                        43954
    Standard cells without buffers        40592
    Flops                                  7274
    Clock gates                              35
    Standard cell area (um2)             5598.6
    Macro area (um2)                     8714.3

The plan estimated about 39,000 placed cells, so the planned size is now 44,000 synthesized
cells and about 48,000 placed. ``LANES`` stays at 4, because three lanes would give 283 M
updates/s against the goal of 425. The count sets the outline at 52% utilization: the
clean build of commit 486a3b7 (synth-2, 44,884 cells, 5,671.8 um2) gives a die of
151.47 x 201.96 um, close to the planned 145 x 193 um core.

At SS with ideal clocks and no wires the worst setup slack was +64.8 ps as synthesized and
+14.8 ps with high-fanout nets buffered. Eight mapping recipes were compared with the same
timing script. The stock speed script gave -331 ps, Yosys's own mapping -490 ps, and the
area script without Booth multipliers -60 ps. Mapping with SLVT gained nothing and made 18%
of the cells SLVT, so SLVT is left to timing repair. This run synthesized the RTL before its
first commit.
