# Unit sizes of release 2.3 against release 2.0

`make unit-size UNIT_BASE=042a5e1 UNIT_LINES=recorded UNIT_DOC=doc/unit_size_2.3.rst`
on a clean clone of b6c9381 (210 s beside the two release runs). The method
is that of `runs/unit-size-2.1.md`, and the generated table is
`doc/unit_size_2.3.rst`. Every unit stays within a tenth of its release 2.0
size, and the script ended with "every unit within 10 % of the base".

| Unit                          | 042a5e1 LUT-eq. | 358d8bd LUT-eq. | b6c9381 LUT-eq. | Size at b6c9381 | Lines changed |
|-------------------------------|-----------------|-----------------|-----------------|-----------------|---------------|
| Link receiver (36)            | 38,903          | 42,341          | 42,405          | +9.0 %          | 710 of 1,965  |
| Hit decoder (36)              | 3,852           | 3,852           | 3,852           | +0.0 %          | 0 of 219      |
| Sorter lane (4)               | 6,211           | 6,376           | 6,372           | +2.6 %          | 109 of 517    |
| Read sequencer and lane merge | 4,429           | 4,629           | 4,637           | +4.7 %          | 569 of 1,796  |
| Fiber cluster filter (2)      | 2,408           | 2,407           | 2,402           | -0.2 %          | 64 of 608     |
| Output framer and transmitter | 1,874           | 1,856           | 1,851           | -1.2 %          | 0 of 1,240    |
| Run control and timestamp     | 893             | 892             | 943             | +5.6 %          | 107 of 1,037  |
| Register bus and monitoring   | 5,507           | 5,379           | 5,375           | -2.4 %          | 339 of 2,261  |

The link receiver grows by the registered events and lost-frames inputs
(64 LUT-equivalents over 36 links; the registers themselves, 28 per link,
are flip-flops, which the LUT-equivalents leave out).
It is now 1.0 % below its bound of a tenth. Run control and timestamp, which
holds the clock and reset block, grows by the three power-up counters of the
start-up sequencers (+51). The sorter lane, sequencer and merge, fiber
filter, framer and register bus have the RTL of 358d8bd and differ from their
358d8bd figures by 4 to 8 LUT-equivalents; that spread of the flow between
the two syntheses was not traced. The first candidate 557dd63 gave the same
figures except run control and timestamp at 892. The lines changed against
release 2.0 are recorded, not bounded.
