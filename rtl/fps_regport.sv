// Register port

module fps_regport
  import fps_pkg::*;
(
  input  logic                      reg_clk,
  input  logic                      reg_rst,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,

  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic [COUNTERS-1:0][31:0] count,
  output cfg_t                      cfg,
  output logic                      cfg_valid
);

  function automatic logic [3:0][LAT_W-1:0] unpack_latencies(logic [31:0] word);
    for (int k = 0; k < 4; k++) begin
      unpack_latencies[k] = word[8*k +: LAT_W];
    end
  endfunction

  function automatic logic [31:0] pack_latencies(logic [3:0][LAT_W-1:0] latency);
    pack_latencies = '0;
    for (int k = 0; k < 4; k++) begin
      pack_latencies[8*k +: LAT_W] = latency[k];
    end
  endfunction

  localparam cfg_t CFG_RESET = '{
    count_en:  CTRL_RESET[0],
    load_hit:  LOAD_LAT_RESET[LAT_W-1:0],
    load_miss: LOAD_LAT_RESET[8 +: MISS_W],
    div_lat:   unpack_latencies(DIV_LAT_RESET),
    class_lat: {unpack_latencies(CLASS_LAT1_RESET), unpack_latencies(CLASS_LAT0_RESET)}
  };

  // Register domain
  logic                      req_q;
  logic                      write_q;
  logic [7:0]                addr_q;
  logic [LAT_W-1:0]          wdata0_q;
  logic [MISS_W-1:0]         wdata1_q;
  logic [LAT_W-1:0]          wdata2_q;
  logic [LAT_W-1:0]          wdata3_q;
  logic [31:0]               wdata;
  logic                      ack_q;
  logic [31:0]               rdata_q;
  cfg_t                      config_q;
  cfg_t                      cfg_hold_q;
  logic                      cfg_req_q;
  logic                      cfg_ack_sync;
  logic                      snapshot_req_q;
  logic                      snapshot_ack_sync;
  logic                      core_in_reset;
  logic                      power_on;
  logic                      snapshot_valid_q;
  logic                      counter_address;
  logic                      snapshot_address;
  logic                      needs_snapshot;
  logic                      snapshot_busy;
  logic                      accept;
  logic [31:0]               read_value;

  // Core domain
  logic                      cfg_req_sync;
  logic                      cfg_ack_q;
  cfg_t                      cfg_q;
  logic                      cfg_valid_q;
  logic                      snapshot_req_sync;
  logic                      snapshot_ack_q;
  logic [COUNTERS-1:0][31:0] snapshot_q;

  // Synchronize into the register domain
  // The core's reset state is sampled through the register reset too, so that both resets can be seen at once.
  fps_sync u_core_reset_state_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .async_in (core_rst),
    .sync_out (core_in_reset)
  );

  // Reset the configuration only with both domains
  // The running core keeps its latencies through a register reset alone, and reloads the registers after a core
  // reset alone, so the configuration and its crossing are reset only when both resets are seen together.
  assign power_on = reg_rst & core_in_reset;

  fps_sync u_cfg_ack_sync (
    .clk      (reg_clk),
    .rst      (power_on),
    .async_in (cfg_ack_q),
    .sync_out (cfg_ack_sync)
  );

  fps_sync u_snapshot_ack_sync (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .async_in (snapshot_ack_q),
    .sync_out (snapshot_ack_sync)
  );

  // Register the request
  // The request is dropped in the ack cycle so that the next cycle does not see the finished access again.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata0_q <= '0;
      wdata1_q <= '0;
      wdata2_q <= '0;
      wdata3_q <= '0;
    end else begin
      req_q <= reg_req & ~ack_q;
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata0_q <= reg_wdata[0 +: LAT_W];
      wdata1_q <= reg_wdata[8 +: MISS_W];
      wdata2_q <= reg_wdata[16 +: LAT_W];
      wdata3_q <= reg_wdata[24 +: LAT_W];
    end
  end

  // Keep only the write data bits that a register holds
  assign wdata = {
    (8 - LAT_W)'(0), wdata3_q,
    (8 - LAT_W)'(0), wdata2_q,
    (8 - MISS_W)'(0), wdata1_q,
    (8 - LAT_W)'(0), wdata0_q
  };

  // Decode the access
  assign counter_address = (addr_q[7:4] == REG_COUNT_BASE[7:4]) && (addr_q[3:0] < 4'(COUNTERS));
  assign snapshot_address = addr_q == REG_SNAPSHOT;
  assign needs_snapshot = write_q ? snapshot_address : counter_address;
  assign snapshot_busy = snapshot_req_q | snapshot_ack_sync;

  // Hold the ack while the core is in reset or a snapshot is under way
  assign accept = req_q & ~ack_q & ~core_in_reset & ~(needs_snapshot & snapshot_busy);

  // Select the read data
  always_comb begin
    read_value = '0;
    case (addr_q)
      REG_CTRL: begin
        read_value[0] = config_q.count_en;
      end
      REG_LOAD_LAT: begin
        read_value[LAT_W-1:0] = config_q.load_hit;
        read_value[8 +: MISS_W] = config_q.load_miss;
      end
      REG_DIV_LAT: read_value = pack_latencies(config_q.div_lat);
      REG_CLASS_LAT0: read_value = pack_latencies(config_q.class_lat[3:0]);
      REG_CLASS_LAT1: read_value = pack_latencies(config_q.class_lat[7:4]);
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (addr_q == REG_COUNT_BASE + 8'(i) && snapshot_valid_q) begin
            read_value = snapshot_q[i];
          end
        end
      end
    endcase
  end

  // Answer the access
  // Writes return zero so that the snapshot registers are sampled only by a read that waited for them.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= accept;
      if (accept) begin
        rdata_q <= write_q ? '0 : read_value;
      end
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // Write the configuration
  always_ff @(posedge reg_clk) begin
    if (power_on) begin
      config_q <= CFG_RESET;
    end else if (accept && write_q) begin
      case (addr_q)
        REG_CTRL: begin
          config_q.count_en <= wdata[0];
        end
        REG_LOAD_LAT: begin
          config_q.load_hit <= wdata[LAT_W-1:0];
          config_q.load_miss <= wdata[8 +: MISS_W];
        end
        REG_DIV_LAT: config_q.div_lat <= unpack_latencies(wdata);
        REG_CLASS_LAT0: config_q.class_lat[3:0] <= unpack_latencies(wdata);
        REG_CLASS_LAT1: config_q.class_lat[7:4] <= unpack_latencies(wdata);
        default: ;
      endcase
    end
  end

  // Send the configuration continuously
  // No transfer starts during a register reset, and one under way completes.
  logic cfg_load;

  assign cfg_load = !cfg_req_q && !cfg_ack_sync && !reg_rst && !power_on;

  always_ff @(posedge reg_clk) begin
    if (power_on) begin
      cfg_req_q <= 1'b0;
    end else if (cfg_load) begin
      cfg_req_q <= 1'b1;
    end else if (cfg_req_q && cfg_ack_sync) begin
      cfg_req_q <= 1'b0;
    end
  end

  // Hold the copy that the core takes
  // It changes only while both request and acknowledge are low, so it has no reset: the core reads it only after
  // the request that follows its load.
  always_ff @(posedge reg_clk) begin
    if (cfg_load) begin
      cfg_hold_q <= config_q;
    end
  end

  // Request a counter snapshot
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      snapshot_req_q <= 1'b0;
    end else if (accept && write_q && snapshot_address) begin
      snapshot_req_q <= 1'b1;
    end else if (snapshot_ack_sync) begin
      snapshot_req_q <= 1'b0;
    end
  end

  // Mark the snapshot as taken
  // The copy has no reset of its own, so counter reads return zero until the first snapshot after a register reset.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      snapshot_valid_q <= 1'b0;
    end else if (snapshot_req_q && snapshot_ack_sync) begin
      snapshot_valid_q <= 1'b1;
    end
  end

  // Synchronize into the core domain
  fps_sync u_cfg_req_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (cfg_req_q),
    .sync_out (cfg_req_sync)
  );

  fps_sync u_snapshot_req_sync (
    .clk      (core_clk),
    .rst      (core_rst),
    .async_in (snapshot_req_q),
    .sync_out (snapshot_req_sync)
  );

  // Take the configuration when the request rises
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_ack_q <= 1'b0;
      cfg_q <= CFG_RESET;
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_sync;
      if (cfg_req_sync && !cfg_ack_q) begin
        cfg_q <= cfg_hold_q;
        cfg_valid_q <= 1'b1;
      end
    end
  end

  assign cfg = cfg_q;
  assign cfg_valid = cfg_valid_q;

  // Copy the counters when the request rises
  // The copy changes only while the register domain waits for the acknowledge, so a core reset leaves it alone.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snapshot_ack_q <= 1'b0;
    end else begin
      snapshot_ack_q <= snapshot_req_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst && snapshot_req_sync && !snapshot_ack_q) begin
      snapshot_q <= count;
    end
  end

endmodule
