# Unit sizes of release 2.1 against release 2.0

`make unit-size UNIT_BASE=042a5e1 UNIT_LINES=recorded UNIT_DOC=doc/unit_size_2.1.rst`
on a clean clone of 7af22f6 (703 s at a host load of 20 to 35). Both commits
were synthesized with unit boundaries kept, and the RTL lines changed are
recorded without a bound, as the per-unit line rule belonged to the second
release. The size bound of a tenth still applies, and every unit is within
it. The generated table is `doc/unit_size_2.1.rst`.

| Unit                          | 042a5e1 LUT-eq. | 7af22f6 LUT-eq. | Size   | Lines changed |
|-------------------------------|-----------------|-----------------|--------|---------------|
| Link receiver (36)            | 38,903          | 42,305          | +8.7 % | 588 of 1,965  |
| Hit decoder (36)              | 3,852           | 3,852           | +0.0 % | 0 of 219      |
| Sorter lane (4)               | 6,211           | 6,311           | +1.6 % | 59 of 517     |
| Read sequencer and lane merge | 4,429           | 4,315           | -2.6 % | 238 of 1,796  |
| Fiber cluster filter (2)      | 2,408           | 2,420           | +0.5 % | 64 of 608     |
| Output framer and transmitter | 1,874           | 1,856           | -1.0 % | 0 of 1,240    |
| Run control and timestamp     | 893             | 892             | -0.1 % | 76 of 1,037   |
| Register bus and monitoring   | 5,507           | 5,428           | -1.4 % | 244 of 2,261  |

The link receiver grows most. LOST_FRAMES (a 32-bit count, its flag and its
snapshot copy per link, with a 16-bit adder) took it to +8.6 % at ccf5cd9
(`runs/lost-frames-rtl.md`), and the copies of the counter engine's plan and
of the rx time per group of three links added 0.1 % after the frame parser
was made smaller (`runs/receive-ooc-speed7-2.1.md`). The link receiver's
line change (29.9 %) comes from the grade-7 receive fixes and LOST_FRAMES,
the register bus from the histogram restructure (the histograms count in
that unit) and the identification registers, and the sequencer from the
load of the count word's total. The register bus shrinks by 1.4 % although
two registers were added. The cause of that was not traced.

The comparison of 7af22f6 against 21e5a76 (release 1.0) was not run. The
receive RTL of 042a5e1 equals that of 21e5a76, so the link receiver's figures
above are also against release 1.0.
