package load_share_pkg;

  int     probes;
  int     flops [string];
  longint cycles [string];
  longint loads [string];
  longint enables [string];
  longint dropped [string];
  longint missed [string];

  function automatic void enter(string name, int width);
    probes++;
    if (!flops.exists(name)) begin
      flops[name] = 0;
      cycles[name] = 0;
      loads[name] = 0;
      enables[name] = 0;
      dropped[name] = 0;
      missed[name] = 0;
    end
    flops[name] += width;
  endfunction

  // the last probe to finish prints the table
  function automatic void leave(string name, longint group_cycles, longint group_loads,
                                longint group_enables, longint group_dropped, longint group_missed);
    cycles[name] += group_cycles;
    loads[name] += group_loads;
    enables[name] += group_enables;
    dropped[name] += group_dropped;
    missed[name] += group_missed;
    probes--;
    if (probes == 0) begin
      foreach (flops[key])
        $display("LOAD_SHARE|%s|%0d|%0d|%0d|%0d|%0d|%0d", key, flops[key], cycles[key], loads[key],
                 enables[key], dropped[key], missed[key]);
    end
  endfunction

endpackage

// A change at an edge where the enable was low is missed if the register was to
// hold a value in use (care), and dropped if its value was a don't-care.
module load_share_probe #(
  parameter string NAME = "",
  parameter int GATES = 1,
  parameter int WIDTH = 1,
  parameter bit CHECK = 0
) (
  input logic                   clk,
  input logic [GATES-1:0]       enable,
  input logic [GATES-1:0]       care,
  input logic [GATES*WIDTH-1:0] state
);

  logic [GATES*WIDTH-1:0] state_before;
  logic [GATES-1:0]       enable_before;
  logic [GATES-1:0]       care_before;
  bit                     started;
  bit                     active;
  realtime                from_ns;
  realtime                to_ns;
  longint                 cycles;
  longint                 loads;
  longint                 enables;
  longint                 dropped;
  longint                 missed;

  // check rows only exist to show that the table catches bad probes
  initial begin
    active = !CHECK || $test$plusargs("load_share_check");
    if (!$value$plusargs("load_share_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("load_share_to_ns=%f", to_ns))
      to_ns = 1.0e12;
    if (active)
      load_share_pkg::enter(NAME, GATES * WIDTH);
  end

  always @(posedge clk) begin
    if (active && started && $realtime >= from_ns && $realtime < to_ns) begin
      for (int g = 0; g < GATES; g++) begin
        bit changed;
        changed = state[g*WIDTH +: WIDTH] != state_before[g*WIDTH +: WIDTH];
        cycles++;
        loads += longint'(changed);
        enables += longint'(enable_before[g]);
        if (changed && !enable_before[g]) begin
          if (care_before[g])
            missed++;
          else
            dropped++;
        end
      end
    end
    started = 1'b1;
    state_before = state;
    enable_before = enable;
    care_before = care;
  end

  final begin
    if (active)
      load_share_pkg::leave(NAME, cycles, loads, enables, dropped, missed);
  end

endmodule

// unpacked arrays, either one gate per entry or one for the array
module load_share_array_probe #(
  parameter string NAME = "",
  parameter int ENTRIES = 1,
  parameter int WIDTH = 1,
  parameter int GATES = ENTRIES
) (
  input logic               clk,
  input logic [GATES-1:0]   enable,
  input logic [GATES-1:0]   care,
  input logic [WIDTH-1:0]   state [ENTRIES]
);

  logic [ENTRIES*WIDTH-1:0] packed_state;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign packed_state[i*WIDTH +: WIDTH] = state[i];
  end

  load_share_probe #(.NAME(NAME), .GATES(GATES), .WIDTH(ENTRIES * WIDTH / GATES)) u_probe (
    .clk    (clk),
    .enable (enable),
    .care   (care),
    .state  (packed_state)
  );

endmodule

// decoder delay line, one gate a row, opened by the pointer on a valid advance
module load_share_line_probe #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 71
) (
  input logic             clk,
  input logic             advance,
  input logic             in_valid,
  input logic [DEPTH-1:0] pointer,
  input logic [DEPTH-1:0][WIDTH-1:0] data
);

  load_share_probe #(.NAME("decoder delay line data"), .GATES(DEPTH), .WIDTH(WIDTH)) u_probe (
    .clk    (clk),
    .enable (pointer & {DEPTH{advance && in_valid}}),
    .care   ({DEPTH{1'b1}}),
    .state  (data)
  );

endmodule

// deskew history, one gate a lane and depth. Once locked, a lane reads its
// history only above its measured delay.
module load_share_deskew_probe #(
  parameter int DEPTH = 8
) (
  input logic        clk,
  input logic        strobe,
  input logic        locked,
  input logic [3:0]  delay [4],
  input logic [3:0][DEPTH-1:0][37:0] history
);

  logic [4*DEPTH-1:0] used;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar depth = 0; depth < DEPTH; depth++) begin : g_depth
      assign used[lane*DEPTH + depth] = !locked || (4'(depth) < delay[lane]);
    end
  end

  load_share_probe #(.NAME("rx deskew history"), .GATES(4 * DEPTH), .WIDTH(38)) u_probe (
    .clk    (clk),
    .enable (used & {4*DEPTH{strobe}}),
    .care   (used),
    .state  (history)
  );

endmodule
