/^  task automatic power_up();$/,/^    #55;$/{
  /^    rst_n = 1'b1;$/d
  /^    presetn = 1'b1;$/d
  /^    #55;$/d
}
/^  task automatic power_up();$/,/^  endtask$/s/^    #45;$/    #100;/
