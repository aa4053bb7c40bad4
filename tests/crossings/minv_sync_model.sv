// ============================================================================
// minv_sync_model.sv : two-stage synchronizer with path delay and metastability
// ============================================================================

// Stands in for the design's minv_sync in the crossing bench. In zero-delay
// RTL simulation a first stage always takes a change at the first edge after
// it, which hides every race that needs a change to be taken one edge late.
// Here each instance has a path delay to its first stage, and a change that
// arrives within the window before an edge is taken new or old at random, as a
// metastable first stage that settles either way.
//
// Plusargs: +meta=0 takes the new value, +meta=2 the old one, else at random.
// +sync=SUFFIX:VALUE,... gives the instances whose hierarchical name ends in
// SUFFIX a path delay of VALUE ps; the others draw 40 to 1,000 ps.

package minv_sync_model_pkg;
  // Path delay for an instance from +sync, or -1 where none is given
  function automatic int delay_for(string path);
    string all;
    string item;
    int    start;
    int    colon;
    if (!$value$plusargs("sync=%s", all)) return -1;
    start = 0;
    for (int i = 0; i <= all.len(); i++) begin
      if (i == all.len() || all[i] == ",") begin
        item  = all.substr(start, i - 1);
        start = i + 1;
        colon = -1;
        for (int j = 0; j < item.len(); j++) begin
          if (item[j] == ":") colon = j;
        end
        if (colon > 0 && path.len() >= colon &&
            path.substr(path.len() - colon, path.len() - 1) == item.substr(0, colon - 1)) begin
          return item.substr(colon + 1, item.len() - 1).atoi();
        end
      end
    end
    return -1;
  endfunction
endpackage

module minv_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  localparam longint WINDOW = 25;   // ps before an edge in which the first stage may go either way

  logic   stage1;
  logic   stage2;
  longint path_delay;
  int     meta_mode;
  longint change_time  [16];
  logic   change_value [16];
  int     changes;

  initial begin
    string name;
    int    value;
    name = $sformatf("%m");
    path_delay = 40 + longint'($urandom_range(0, 960));
    value = minv_sync_model_pkg::delay_for(name);
    if (value >= 0) path_delay = value;
    meta_mode = 1;
    if ($value$plusargs("meta=%d", value)) meta_mode = value;
    changes = 0;
  end

  always @(data_in) begin
    change_time[changes % 16]  = $time;
    change_value[changes % 16] = data_in;
    changes++;
  end

  // The input as it stood at the first stage at a given time
  // (unknown before the first change has arrived)
  function automatic logic arrived_at(longint at);
    if (changes == 0) return data_in;
    for (int i = changes - 1; i >= 0 && i >= changes - 16; i--) begin
      if (change_time[i % 16] + path_delay <= at) return change_value[i % 16];
    end
    return (changes > 16) ? change_value[(changes - 16) % 16] : 1'bx;
  endfunction

  always @(posedge clk) begin
    logic now_value;
    logic old_value;
    now_value = arrived_at($time);
    old_value = arrived_at($time - WINDOW);
    if (now_value !== old_value && old_value !== 1'bx) begin
      case (meta_mode)
        0:       stage1 <= now_value;
        2:       stage1 <= old_value;
        default: stage1 <= ($urandom_range(0, 1) == 1) ? now_value : old_value;
      endcase
    end else begin
      stage1 <= now_value;
    end
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
