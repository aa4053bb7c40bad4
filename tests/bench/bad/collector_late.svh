  // Bad input of the collector margin check: the write-out starts five
  // cycles late, one more than the margin that tile 7 leaves at two lanes.
  logic [7:0] done_late [2][5];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      done_late[p][0] <= done[p];
      for (int d = 1; d < 5; d++) begin
        done_late[p][d] <= done_late[p][d - 1];
      end
    end
  end
