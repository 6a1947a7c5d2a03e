/^    pin("scan_en") {$/,/^    pin(/{
  /timing_type : setup_rising;/,/^      }$/s/-\{0,1\}[0-9]\{1,\}\.[0-9]*/45.0/g
}
