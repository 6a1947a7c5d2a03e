/^  PIN fe_valid$/,/^  END fe_valid$/s/RECT  1000\.22 0 1000\.42 0\.72 ;/RECT  1001.22 0 1001.42 0.72 ;/
