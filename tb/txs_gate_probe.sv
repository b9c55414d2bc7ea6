// Probe of the regional clock gate enables, bound into the gate cell that txs_icg places.
// It finds its region in its own instance path, which names the wrapper in the RTL and in a
// flattened netlist alike. The sign-off bench may not reach inside the design, so only
// tb/bench.mk compiles this file.
module txs_gate_probe (
  input logic clk,
  input logic enable
);
  import txs_gate_pkg::*;

  int index = -1;

  initial begin
    string path;
    string name;
    int start;
    path = $sformatf("%m");
    start = -1;
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_icg_")
        start = i + 6;
    name = "";
    if (start >= 0)
      for (int i = start; i < path.len() && path[i] != "." && path[i] != " "; i++)
        name = {name, path.substr(i, i)};
    for (int g = 0; g < GATES; g++)
      if (name == region[g])
        index = g;
    if (index >= 0)
      found[index]++;
    else begin
      strays++;
      $display("gate probe: %s is not one of the five regional gates", path);
    end
  end

  // sampled mid-cycle, so that the bench reads it at the edge without a race
  always @(negedge clk)
    if (index >= 0)
      open[index] = enable !== 1'b0;

endmodule

bind ICGx2_ASAP7_75t_R txs_gate_probe u_gate_probe (
  .clk    (CLK),
  .enable (ENA)
);
