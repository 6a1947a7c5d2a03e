s/^    rep_ready,$/    rep_ready_lost,/
s/^ input rep_ready;$/ input rep_ready_lost;/
