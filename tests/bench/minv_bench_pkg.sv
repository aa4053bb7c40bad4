// ============================================================================
// minv_bench_pkg.sv : counters and figures of the bench's bound checks
// ============================================================================

package minv_bench_pkg;

  // Collector tone-buffer margins
  int collector_checkers     = 0;
  int collector_first_beats  = 0;
  int collector_read_margin  = 32'h7FFF_FFFF;
  int collector_clear_margin = 32'h7FFF_FFFF;
  int collector_read_tile    = -1;
  int collector_clear_tile   = -1;
  int collector_tile_margin [8] = '{default: 32'h7FFF_FFFF};

  // Other bound checks: evaluations and failures by name
  int unsigned check_passes [string];
  int unsigned check_failures [string];
  int          check_errors = 0;

  function automatic void check(string name, bit ok, string detail = "");
    if (!check_passes.exists(name)) begin
      check_passes[name]   = 0;
      check_failures[name] = 0;
    end
    if (ok) begin
      check_passes[name]++;
    end else begin
      check_failures[name]++;
      check_errors++;
      $error("bench check '%s' failed: %s", name, detail);
    end
  endfunction

  // Printed once at the end of a run by the collector's check
  function automatic int report();
    if (collector_checkers == 0) begin
      $display("collector margin check: no collector instance in this design (netlist)");
    end else if (collector_read_tile < 0) begin
      $display("collector margin check: %0d first beats, no buffer used twice", collector_first_beats);
    end else begin
      $display("collector margin check: %0d first beats, read margin %0d cycles (tile %0d), clear margin %0d cycles (tile %0d)",
               collector_first_beats, collector_read_margin, collector_read_tile,
               collector_clear_margin, collector_clear_tile);
      $write("collector read margin by tile:");
      for (int k = 0; k < 8; k++) begin
        if (collector_tile_margin[k] == 32'h7FFF_FFFF) $write(" -");
        else $write(" %0d", collector_tile_margin[k]);
      end
      $write("\n");
      $display("FIGURE collector_margin_cycles %0d", collector_read_margin);
      $display("FIGURE collector_clear_margin_cycles %0d", collector_clear_margin);
    end
    foreach (check_passes[name]) begin
      $display("bench check '%s': %0d passed, %0d failed", name, check_passes[name], check_failures[name]);
    end
    return check_errors;
  endfunction

endpackage
