s/^    pin("rep_ready") {$/    pin("rep_ready_lost") {/
