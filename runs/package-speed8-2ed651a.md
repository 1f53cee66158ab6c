# Package of grade 8, seed 2, at 2ed651a

`make package SPEED=8` was run on a clean checkout of commit 2ed651a. It ran
the synthesis stage (BUILD_ID 0x0cc47ea2, BUILD_STATE 1), placed and routed
the committed seed 2 with `scripts/pnr.sh` (FLOORPLAN=1), ran the timing check
on that run, packed the bitstream and its SVF in one ecppack call with
`--usercode 214204066`, compared the bitstream with the run's own, read the
USERCODE back with `ecpunpack --verbose`, and wrote the manifest. The tools
were Yosys 0.69, nextpnr-ecp5 0.11.1 and Project Trellis 1.4-12-ge821bcb.

## 1. Manifest

The manifest of the package reads as follows.

    Release       2.1 (VERSION 0x00020001)
    Commit        2ed651a4c6f18d7b37517027e2027adc767fbdb5
    BUILD_ID      0x0cc47ea2
    BUILD_STATE   1 (clean)
    rtl tree      0cc47ea24554bfd0900976511bfb8211ad4ea3cf
    USERCODE      0x0cc47ea2 (ecpunpack of readout.bit)
    Device        LFE5U-85F, CABGA381, speed grade 8
    Seed          2
    Timing check  meets every clock and hold

    Clock      Net                        Achieved (MHz)  Target (MHz)  Margin (%)
    ref_clk    clock_ref                          167.90        125.00        34.3
    rx_clk_l   $glbnet$domain_clk[0]              113.92        100.00        13.9
    rx_clk_r   $glbnet$domain_clk[1]              100.65        100.00         0.7
    sort_clk   domain_clk[2]                      104.53         83.33        25.4
    tx_clk     $glbnet$domain_clk[3]              167.73        125.00        34.2

    Cell             Used  Available  Percent
    CLKDIVF              3          4     75.0
    DCCA                 5         56      8.9
    DP16KD             130        208     62.5
    ECLKSYNCB            4         10     40.0
    EHXPLLL              3          4     75.0
    IOLOGIC             39        224     17.4
    SIOLOGIC             1        141      0.7
    TRELLIS_COMB     69297      83640     82.9
    TRELLIS_ECLKBUF      5          8     62.5
    TRELLIS_FF       43664      83640     52.2
    TRELLIS_IO          45        365     12.3
    TRELLIS_RAMW       900      10455      8.6

    SHA-256                                                           File
    3aef20c17f6a1e4c97cafee3feed3bbeb82834d3029b3e36bf3cfe697722f7d8  readout.bit
    de128b798a61c1d4ce6405b20a5ce342506894a041f7ef95368216b8c259f1ed  readout.svf

    SHA-256                                                           Report
    5dcaa956230cb7ce4db169fe073ba8b08da83b300396abd76cc17446df600f12  build/pnr/speed8_seed2/report.json
    5e1e2b75b7bf8012489bf06f36519e4026939450ac2a0e38e5b2a2e27f812ec4  build/pnr/speed8_seed2/build_id.json
    439751c34890892d4fe61c0059617bc595817831f0aa4975df82728d65108b1e  build/package/speed8/timing.txt

    SHA-256                                                           Flow input
    0d8cc85a6f23902ca4023a249d5c5040c024d1d08e367071a7cc0363f646ef43  constraints/readout.lpf
    fc2a08c851d2f99322358eb54c01940ea1ea889ed437988f1e009d151a0e8142  scripts/pnr.sh
    36b5451fb73675e994282719291c33b1cc020da2273a2ac5e9d2af2d73410ad8  scripts/floorplan.py

The report paths are those of the build folder. The clock figures are those
of the run's report.json, the targets those of the clock plan, and the timing
check found no hold violation and no allow-fail setting.

## 2. USERCODE

ecpunpack of the packaged bitstream printed `bitstream: set USERCODE to
0x0cc47ea2`, and `cmp` found the packaged bitstream equal to the one that
`scripts/pnr.sh` wrote. The SVF is not read back by a tool. Its rows hold the
bitstream with the bits of each row in reverse order, and the reversed
USERCODE command (`c2 80 00 00 0c c4 7e a2`, reversed `457E233000000143`)
occurs once in its data.

## 3. Run time and placement

The netlist has 45,505 LUT4, 6,639 CCU2C, 43,664 TRELLIS_FF and 130 DP16KD.
The analytic placer took 264 s and the annealing refinement 576 s. The router
needed 606,569 iterations and 5,593 s, against 1,293 s for seed 2 of release
2.0, on a host whose load average reached 39. The run finished 28 minutes
before the 7,200 s limit of `scripts/pnr.sh`.

The rx_clk_r limit is a path of right-side link 11 from the receiver's
training state (`at_limit`, `synced`) into the frame parser's
`lost_frames_event`, 9.94 ns with 1.48 ns of logic and 8.46 ns of routing.
The same seed at release 2.0 reached 131.23 MHz on rx_clk_r.

The placement is shown in `package-speed8-2ed651a.png`. The picture script
reported that the applied regions hold cells outside their boxes, 25 of the
80 lane RAMs and 4 control cells, so `make floorplan-picture` failed after
writing the picture. The lane RAMs outside their region are a known issue of
the floorplan.

## 4. Not run

Only the committed seed of grade 8 was packaged. Grade 7 and the other seeds
were not run, so the release rule of the timing check was not judged. No
board was programmed, so neither file was loaded into a device.
