# Check the setup of cov_last against the falling edge of clk
/pin("cov_last")/,/^    }$/s/timing_type : setup_rising;/timing_type : setup_falling;/
