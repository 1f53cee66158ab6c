# ============================================================================
# region_probe.lpf
# Pins of the region probe, left edge
# ============================================================================
LOCATE COMP "clk" SITE "P3";
LOCATE COMP "din[0]" SITE "F4";
LOCATE COMP "din[1]" SITE "E5";
LOCATE COMP "din[2]" SITE "A2";
LOCATE COMP "din[3]" SITE "B2";
LOCATE COMP "we" SITE "C1";
LOCATE COMP "q" SITE "D2";
LOCATE COMP "edge_q" SITE "H4";
FREQUENCY PORT "clk" 50 MHZ;
