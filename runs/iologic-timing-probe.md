# I/O cell timing in nextpnr-ecp5 0.11.1

The external budgets take the I/O cell figures from the Trellis timing model
that is installed with nextpnr (database ECP5, timing, speed_8 and speed_7).
A probe design was placed and routed at both grades to find out which of
these figures nextpnr itself uses. It holds an IDDRX1F that feeds an ODDRX1F
through a chain of seven LUT4, so the path between the two cells is the
critical one (tests/cases/flow/iologic_probe).

    yosys -p "read_verilog -lib +/ecp5/cells_sim.v; read_verilog iologic_probe.v;
              synth_ecp5 -nowidelut -top iologic_probe -json probe.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed <8|7> --seed 1
                 --json probe.json --lpf iologic_probe.lpf --report report.json --log probe.log

The critical path of the grade 8 run begins and ends at the two cells:

    Info:   clk-to-q  0.50  0.50 Source d$tr_io$IOL.RXDATA1
    Info:    routing  0.44  5.12 Net chain[6] (2,54) -> (0,56)
    Info:                          Sink q$tr_io$IOL.TXDATA0
    Info:      setup  0.10  5.22 Source q$tr_io$IOL.TXDATA0
    Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 191.50 MHz (PASS at 100.00 MHz)

The figures that nextpnr applied and those of the timing model are given in
the following table, in ps.

| Figure                          | nextpnr, grade 8 | nextpnr, grade 7 | Model, grade 8 | Model, grade 7 |
|---------------------------------|------------------|------------------|----------------|----------------|
| IDDRX1F CLK to RXDATA           | 500              | 500              | 281            | 318            |
| ODDRX1F TXDATA setup to CLK     | 100              | 100              | none given     | none given     |
| IDDRX1F D setup plus hold       | not timed        | not timed        | 502            | 568            |
| TRELLIS_FF CLK to Q (reference) | 395              | 460              | 395            | 460            |

nextpnr therefore times an I/O cell only on its fabric side, with a fixed
clock to output of 0.5 ns and a fixed setup of 0.1 ns at both grades. The
flip-flop figures change with the grade and the I/O cell figures do not. The
pad side (the D input, the pad buffer and DELAYF) is not timed, and a path
from an input pad to a fabric flip-flop is reported as an `<async>` maximum
delay without a requirement. The hold figure of the fabric side is taken as
zero in nextpnr's timing code, which was read but not seen in a report.

## SPI routes of the image

The routed report of 21e5a76 at grade 8, seed 2 (the run of
`runs/floorplan-picture-21e5a76.md`) gives the two SPI routes that the
budget's assumed routes cover. Its detailed net timings, with arrival times
from the launching clock edge in ns:

    spi_sck$tr_io O <async> -> control_path.spi_slave.sync_sck_TRELLIS_FF_Q_1 M  [1.055, 1.055]
    spi_miso_TRELLIS_FF_Q Q posedge clock_ref -> spi_miso$tr_io I                  [1.919, 1.985]

The MISO figure holds the flip-flop's clock to output (0.329 to 0.395 ns), so
its route is 1.59 ns. Together the routes take 2.65 ns of the 5.81 ns that
the SPI budget assumes for routes and trace. They were not measured at
grade 7 or on other seeds.

## Not checked

Only the single-rate cells (IDDRX1F, ODDRX1F) were probed. The IDDRX2F and
ODDRX2F of the links and lanes need an edge clock tree, and nextpnr's
treatment of their ECLK side (no timing) and of the SCLK side (as above) is
taken from the same timing code, not from a run. The minimum pulse widths of
the model were not seen checked in any report.
