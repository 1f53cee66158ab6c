LOCATE COMP "clk" SITE "P3";
LOCATE COMP "d"   SITE "J5";
LOCATE COMP "q"   SITE "K4";
FREQUENCY PORT "clk" 100 MHZ;
