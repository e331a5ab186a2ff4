module acquisition_page
  import regmap_pkg::*;
(
  input  logic        sys_clk,
  input  logic        sys_rst,

  input  logic        pg_valid,
  input  logic        pg_write,
  input  logic [8:0]  pg_addr,
  input  logic [31:0] pg_wdata,
  input  logic [3:0]  pg_tag,
  output logic        pg_ready,
  output logic        pg_error,
  output logic [31:0] pg_rdata,
  output logic [3:0]  pg_answer_tag,

  output logic        arm,
  input  logic        armed,
  input  logic        capture_ready,
  input  logic        run_seen,
  input  logic        timestamp_error_seen,

  // processing side
  input  logic        proc_clk,
  input  logic        proc_rst,
  input  logic [47:0] timestamp,
  input  logic        mismatch,
  output logic [15:0] trigger_mask,
  output logic [9:0]  trigger_width,
  output logic        settings_loaded
);

  // settings kept in sys_clk
  logic [15:0] mask;
  logic [9:0]  width;
  logic        local_ready;
  logic [31:0] local_data;
  logic [3:0]  local_tag;
  logic        status_read;
  logic        access;

  assign status_read = !pg_write && (pg_addr == ACQUISITION_TIMESTAMP_LOW
                                  || pg_addr == ACQUISITION_TIMESTAMP_HIGH
                                  || pg_addr == ACQUISITION_TIMESTAMP_MISMATCHES);
  assign access      = pg_valid && !local_ready && !status_read;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      local_ready <= 1'b0;
      local_data  <= '0;
      local_tag   <= '0;
      arm         <= ACQUISITION_CONTROL_RESET[ACQUISITION_CONTROL_ARM_LSB];
      mask        <= ACQUISITION_TRIGGER_MASK_RESET[15:0];
      width       <= ACQUISITION_TRIGGER_WIDTH_RESET[9:0];
    end else begin
      local_ready <= access;
      local_data  <= '0;
      local_tag   <= pg_tag;
      if (access) begin
        case (pg_addr)
          ACQUISITION_CONTROL:       local_data <= {31'h0, arm};
          ACQUISITION_STATE:         local_data <= {28'h0, timestamp_error_seen, capture_ready, run_seen & capture_ready, armed};
          ACQUISITION_TRIGGER_MASK:  local_data <= {16'h0, mask};
          ACQUISITION_TRIGGER_WIDTH: local_data <= {22'h0, width};
          default:                   local_data <= '0;
        endcase
        if (pg_write) begin
          case (pg_addr)
            ACQUISITION_CONTROL:       arm   <= pg_wdata[ACQUISITION_CONTROL_ARM_LSB];
            ACQUISITION_TRIGGER_MASK:  mask  <= pg_wdata[15:0];
            ACQUISITION_TRIGGER_WIDTH: width <= pg_wdata[9:0];
            default: ;
          endcase
        end
      end
    end

  settings_copy #(.W(26)) settings (
    .src_clk    (sys_clk),
    .src_rst    (sys_rst),
    .src_data   ({width, mask}),
    .dst_clk    (proc_clk),
    .dst_rst    (proc_rst),
    .dst_data   ({trigger_width, trigger_mask}),
    .dst_loaded (settings_loaded)
  );

  // status of proc_clk
  logic        bridge_ready;
  logic        bridge_error;
  logic [31:0] bridge_data;
  logic [3:0]  bridge_tag;
  logic [8:0]  far_addr;
  logic        far_strobe;
  logic [31:0] far_data;
  logic [15:0] high_latch;
  logic [31:0] mismatches;

  status_bridge #(.AW(9)) status (
    .sys_clk    (sys_clk),
    .sys_rst    (sys_rst),
    .req_valid  (pg_valid && status_read),
    .req_addr   (pg_addr),
    .req_tag    (pg_tag),
    .req_ready  (bridge_ready),
    .req_error  (bridge_error),
    .rsp_data   (bridge_data),
    .rsp_tag    (bridge_tag),
    .far_clk    (proc_clk),
    .far_rst    (proc_rst),
    .far_addr   (far_addr),
    .far_strobe (far_strobe),
    .far_data   (far_data)
  );

  // the low half and the latched high half come from one cycle
  always_ff @(posedge proc_clk)
    if (proc_rst) begin
      high_latch <= '0;
      mismatches <= '0;
      far_data   <= '0;
    end else begin
      if (mismatch && mismatches != 32'hFFFF_FFFF)
        mismatches <= mismatches + 1'b1;
      if (far_strobe && far_addr == ACQUISITION_TIMESTAMP_LOW)
        high_latch <= timestamp[47:32];
      case (far_addr)
        ACQUISITION_TIMESTAMP_LOW:  far_data <= timestamp[31:0];
        ACQUISITION_TIMESTAMP_HIGH: far_data <= {16'h0, high_latch};
        default:                    far_data <= mismatches;
      endcase
    end

  assign pg_ready = local_ready | bridge_ready;
  assign pg_error = bridge_ready & bridge_error;
  assign pg_rdata = bridge_ready ? bridge_data : local_data;
  assign pg_answer_tag = bridge_ready ? bridge_tag : local_tag;

endmodule
