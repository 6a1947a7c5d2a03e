/^    pin("fe_valid") {$/,/^    pin(/{
  /timing_type : setup_rising;/,/^      }$/s/\([",]\)0\./\15./g
}
