// ============================================================================
// minv_collector_margin.sv : tone-buffer margin check bound into the collector
// ============================================================================

module minv_collector_margin (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] beat_valid,
  input logic [3:0] count [8],
  input logic [7:0] parity,
  input logic [1:0] clear_buffer,
  input logic       select_go,
  input logic [4:0] step,
  input logic       read_buffer
);

  function automatic int entry_row(input int entry);
    int row;
    int first;
    row   = 0;
    first = 0;
    for (int k = 0; k < 8; k++) begin
      if (entry >= first) begin
        row = k;
      end
      first += 8 - k;
    end
    return row;
  endfunction

  // Entries of one row still to be read, per buffer and tile
  int     unread [2][8];
  bit     uncleared [2][8];
  bit     used [2][8];
  longint last_read [2][8];
  longint last_clear [2];
  longint cycle;

  initial begin
    minv_bench_pkg::collector_checkers++;
  end

  final begin
    void'(minv_bench_pkg::report());
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        last_clear[p] = -1;
        for (int k = 0; k < 8; k++) begin
          unread[p][k]    = 0;
          uncleared[p][k] = 1'b0;
          used[p][k]      = 1'b0;
          last_read[p][k] = -1;
        end
      end
      cycle = 0;
    end else begin
      cycle++;

      // Reads of the rounding stage, two entries a step, tile 7 first
      if (select_go) begin
        for (int l = 0; l < 2; l++) begin
          int row;
          row = entry_row(4 * (8 - step / 2) + 2 * (1 - step % 2) + l);
          if (unread[read_buffer][row] > 0) begin
            unread[read_buffer][row]--;
          end
          last_read[read_buffer][row] = cycle;
        end
      end

      // The clear resets the buffer's done, seen and flag bits
      for (int p = 0; p < 2; p++) begin
        if (clear_buffer[p]) begin
          last_clear[p] = cycle;
          for (int k = 0; k < 8; k++) begin
            uncleared[p][k] = 1'b0;
          end
        end
      end

      // A tile's first beat of a tone writes the diagonal entry of its row,
      // the row's last entry to be read
      for (int k = 0; k < 8; k++) begin
        if (beat_valid[k] && count[k] == 4'd0) begin
          int p;
          int read_margin;
          int clear_margin;
          p = int'(parity[k]);
          minv_bench_pkg::collector_first_beats++;
          if (used[p][k]) begin
            read_margin  = int'(cycle - last_read[p][k]);
            clear_margin = int'(cycle - last_clear[p]);
            minv_bench_pkg::check("collector tone buffer read before overwrite",
                                  unread[p][k] == 0 && read_margin >= 0,
                                  $sformatf("tile %0d buffer %0d: first beat at cycle %0d with %0d entries unread, last read at cycle %0d",
                                            k, p, cycle, unread[p][k], last_read[p][k]));
            minv_bench_pkg::check("collector tone buffer cleared before reuse",
                                  !uncleared[p][k] && clear_margin >= 0,
                                  $sformatf("tile %0d buffer %0d: first beat at cycle %0d before the clear (last clear at cycle %0d)",
                                            k, p, cycle, last_clear[p]));
            if (unread[p][k] == 0 && read_margin < minv_bench_pkg::collector_read_margin) begin
              minv_bench_pkg::collector_read_margin = read_margin;
              minv_bench_pkg::collector_read_tile   = k;
            end
            if (unread[p][k] == 0 && read_margin < minv_bench_pkg::collector_tile_margin[k]) begin
              minv_bench_pkg::collector_tile_margin[k] = read_margin;
            end
            if (!uncleared[p][k] && clear_margin < minv_bench_pkg::collector_clear_margin) begin
              minv_bench_pkg::collector_clear_margin = clear_margin;
              minv_bench_pkg::collector_clear_tile   = k;
            end
          end
          used[p][k]      = 1'b1;
          unread[p][k]    = 8 - k;
          uncleared[p][k] = 1'b1;
        end
      end
    end
  end

endmodule

bind minv_collector minv_collector_margin u_margin (
  .clk          (clk),
  .rst_n        (rst_n),
  .beat_valid   (beat_valid),
  .count        (count),
  .parity       (parity),
  .clear_buffer (clear_buffer),
  .select_go    (select_go),
  .step         (step),
  .read_buffer  (read_buffer)
);
