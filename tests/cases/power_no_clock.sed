s/^\(\$var wire 1 [^ ]* \)clk \$end$/\1clk_lost $end/
