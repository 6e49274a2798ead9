# Speed grade 900 MHz (release 2.0): core clock period in ps
# Sign-off reads this file ahead of each level's constraints. The build reads
# the same line and passes the value to the flow in SPM_CLK_PERIOD.
set ::spm_clk_period 1111
