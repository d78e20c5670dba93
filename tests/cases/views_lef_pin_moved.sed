# Move the west edge of cov_data[0] 0.46 um into the block
/^  PIN cov_data\[0\]$/,/^  END cov_data\[0\]$/s/^\( *RECT  \)0 /\10.46 /
