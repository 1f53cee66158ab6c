# Unit sizes of release 2.2 against release 2.0

`make unit-size UNIT_BASE=042a5e1 UNIT_LINES=recorded UNIT_DOC=doc/unit_size_2.2.rst`
on a clean clone of 358d8bd (275 s beside the two release runs). The method
is that of `runs/unit-size-2.1.md`, and the generated table is
`doc/unit_size_2.2.rst`. Every unit stays within a tenth of its release 2.0
size, and the script ended with "every unit within 10 % of the base".

| Unit                          | 042a5e1 LUT-eq. | 7af22f6 LUT-eq. | 358d8bd LUT-eq. | Size at 358d8bd | Lines changed |
|-------------------------------|-----------------|-----------------|-----------------|-----------------|---------------|
| Link receiver (36)            | 38,903          | 42,305          | 42,341          | +8.8 %          | 683 of 1,965  |
| Hit decoder (36)              | 3,852           | 3,852           | 3,852           | +0.0 %          | 0 of 219      |
| Sorter lane (4)               | 6,211           | 6,311           | 6,376           | +2.7 %          | 109 of 517    |
| Read sequencer and lane merge | 4,429           | 4,315           | 4,629           | +4.5 %          | 569 of 1,796  |
| Fiber cluster filter (2)      | 2,408           | 2,420           | 2,407           | -0.0 %          | 64 of 608     |
| Output framer and transmitter | 1,874           | 1,856           | 1,856           | -1.0 %          | 0 of 1,240    |
| Run control and timestamp     | 893             | 892             | 892             | -0.1 %          | 76 of 1,037   |
| Register bus and monitoring   | 5,507           | 5,428           | 5,379           | -2.3 %          | 339 of 2,261  |

The read sequencer and lane merge grow most in release 2.2 (+7.3 % against
7af22f6), from the frontier flags formed for stay, step and move and from the
merge buffers that load every cycle. The sorter lane grows by its inverted
bucket copy for the S1 age tests. The register bus and monitoring unit, which
holds the histograms and the counter bank, shrinks, because the histogram's
block rule and the carry-in counts take logic out. The lines changed against
release 2.0 are recorded, not bounded, and are now above a tenth in the link
receiver (34.8 %), the read sequencer and lane merge (31.7 %), the sorter
lane (21.1 %), the register bus (15.0 %) and the fiber filter (10.5 %).
