/^  logic tone_end;/r tests/bench/bad/collector_late.svh
s/if (done\[read_buffer\] == 8'hFF) begin/if (done[read_buffer] == 8'hFF \&\& done_late[read_buffer][4] == 8'hFF) begin/
