s/^library (fretwork_slow) {$/library (fretwork_fast) {/
