// Register scoreboard

module fps_scoreboard
  import fps_pkg::*;
#(
  localparam int READS = 12,
  localparam int CANCEL_CLEARS = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,

  // Dispatch clears (D4)
  input  logic [LANES-1:0]                      d4_clr_en,
  input  logic [LANES-1:0][TAG_W-1:0]           d4_clr_tag,
  input  logic [LANES-1:0]                      d4_clr_load,

  // Wakeups
  input  logic [PORTS-1:0]                      wb_valid,
  input  logic [PORTS-1:0][TAG_W-1:0]           wb_tag,
  input  logic [LOAD_PIPES-1:0]                 lsu_wake_valid,
  input  logic [LOAD_PIPES-1:0][TAG_W-1:0]      lsu_wake_tag,

  // Cancel clears from recovery
  input  logic [CANCEL_CLEARS-1:0]              cancel_clr_en,
  input  logic [CANCEL_CLEARS-1:0][TAG_W-1:0]   cancel_clr_tag,

  // Refiled destinations from recovery
  input  logic [PORTS-1:0]                      refiled_en,
  input  logic [PORTS-1:0][TAG_W-1:0]           refiled_tag,

  // Registers that parked ops wait for
  input  logic [PORTS-1:0]                      await_en,
  input  logic [PORTS-1:0][TAG_W-1:0]           await_tag,
  output logic                                  awaited_woken,

  // Promotion reads (P2)
  input  logic [READS-1:0][TAG_W-1:0]           rd_tag,
  output logic [READS-1:0]                      rd_ready,
  output logic [READS-1:0]                      rd_late,
  output logic [READS-1:0]                      rd_load
);

  logic [REGS-1:0] ready;
  logic [REGS-1:0] set;
  logic [REGS-1:0] cancel_clear;
  logic [REGS-1:0] dispatch_clear;
  logic [REGS-1:0] late;
  logic [REGS-1:0] late_set;
  logic [REGS-1:0] load_clear;
  logic [REGS-1:0] unwoken;
  logic [REGS-1:0] awaited;
  logic [REGS-1:0] await_set;
  logic [REGS-1:0] wb_set;
  logic [REGS-1:0] lsu_set_q;
  logic [LOAD_PIPES-1:0] lsu_valid_q;
  logic [LOAD_PIPES-1:0][TAG_W-1:0] lsu_tag_q;

  // Decode the ports
  always_comb begin
    set = '0;
    wb_set = '0;
    lsu_set_q = '0;
    cancel_clear = '0;
    dispatch_clear = '0;
    late_set = '0;
    load_clear = '0;
    await_set = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (wb_valid[port]) begin
        set[wb_tag[port]] = 1'b1;
        wb_set[wb_tag[port]] = 1'b1;
      end
    end
    for (int pipe = 0; pipe < LOAD_PIPES; pipe++) begin
      if (lsu_wake_valid[pipe]) begin
        set[lsu_wake_tag[pipe]] = 1'b1;
      end
      if (lsu_valid_q[pipe]) begin
        lsu_set_q[lsu_tag_q[pipe]] = 1'b1;
      end
    end
    for (int port = 0; port < CANCEL_CLEARS; port++) begin
      if (cancel_clr_en[port]) begin
        cancel_clear[cancel_clr_tag[port]] = 1'b1;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (await_en[port]) begin
        await_set[await_tag[port]] = 1'b1;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (refiled_en[port]) begin
        late_set[refiled_tag[port]] = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (d4_clr_en[lane]) begin
        dispatch_clear[d4_clr_tag[lane]] = 1'b1;
        load_clear[d4_clr_tag[lane]] = d4_clr_load[lane];
      end
    end
  end

  // Update the bits
  // A wakeup in the cancel cycle is a new one and sets the bit. A clear at D4 means the register was reallocated and wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '1;
    end else begin
      ready <= ((ready & ~cancel_clear) | set) & ~dispatch_clear;
    end
  end

  // Mark registers whose producer waits for a missed load
  // A cancelled wakeup marks its load, and a refile marks the refiled op's destination. The mark holds until the
  // register is woken or reallocated, so that the window can tell an op that waits for a missed load from one whose
  // producer issues on time.
  always_ff @(posedge clk) begin
    if (rst) begin
      late <= '0;
    end else begin
      late <= ((late | cancel_clear | late_set) & ~set) & ~dispatch_clear;
    end
  end

  // Mark load destinations until their first wakeup
  always_ff @(posedge clk) begin
    if (rst) begin
      unwoken <= '0;
    end else begin
      unwoken <= (unwoken & ~set & ~dispatch_clear) | load_clear;
    end
  end

  // Mark registers that parked ops wait for, and report their wakeups
  // LSU wakeups are taken from flops a cycle later, because their tags come late in the cycle, so the mark that
  // they clear is kept until then.
  always_ff @(posedge clk) begin
    if (rst) begin
      lsu_valid_q <= '0;
    end else begin
      lsu_valid_q <= lsu_wake_valid;
    end
  end

  always_ff @(posedge clk) begin
    lsu_tag_q <= lsu_wake_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      awaited <= '0;
      awaited_woken <= 1'b0;
    end else begin
      awaited <= (awaited | await_set) & ~wb_set & ~lsu_set_q & ~dispatch_clear;
      awaited_woken <= |((wb_set | lsu_set_q) & (awaited | await_set));
    end
  end

  // Read ports
  always_comb begin
    for (int port = 0; port < READS; port++) begin
      rd_ready[port] = ready[rd_tag[port]];
      rd_late[port] = late[rd_tag[port]];
      rd_load[port] = unwoken[rd_tag[port]];
    end
  end

endmodule
