module net_mac_rx
  import net_pkg::*;
#(
  parameter int MAX_BYTES = 1522
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rx_valid,
  input  logic                  rx_error,
  input  logic [7:0]            rx_byte,
  output logic                  wr_en,
  output logic                  wr_start,
  output logic [FIFO_WIDTH-1:0] wr_data,
  output logic                  wr_commit,
  output logic                  wr_discard,
  input  logic                  wr_full,
  output logic                  bad_toggle,
  output logic                  drop_toggle
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, SKIP, ENDING} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] count;
  logic [1:0]  index;
  logic [31:0] word;
  logic [31:0] held;
  logic        pending;
  logic        first;
  logic        errored;
  logic        overflow;
  logic        too_long;
  logic        crc_good;

  logic        take;
  logic        finish;
  logic [31:0] merged;
  logic        good;
  logic        keep;

  // the frame is closed one cycle after its last byte, so the fcs check is a
  // registered compare
  assign take   = state == DATA && rx_valid && !too_long;
  assign finish = state == ENDING;

  always_comb begin
    merged = word;
    merged[{~index, 3'b000} +: 8] = rx_byte;
  end

  // a full word is held back one byte, so the last word of a frame is known
  always_comb begin
    wr_en    = 1'b0;
    wr_start = first;
    wr_data  = {1'b0, 2'd3, held};
    if (take && pending)
      wr_en = 1'b1;
    else if (finish) begin
      wr_en   = 1'b1;
      wr_data = pending ? {1'b1, 2'd3, held} : {1'b1, 2'(index - 2'd1), word};
    end
  end

  assign good       = crc_good && !errored;
  assign keep       = !(overflow || (wr_en && wr_full) || too_long || count < 11'd64);
  assign wr_commit  = finish && good && keep;
  assign wr_discard = finish && !(good && keep);

  always_ff @(posedge clk)
    if (rst) begin
      state       <= IDLE;
      bad_toggle  <= 1'b0;
      drop_toggle <= 1'b0;
      pending     <= 1'b0;
      first       <= 1'b0;
    end else begin
      case (state)
        IDLE, PREAMBLE:
          if (!rx_valid)
            state <= IDLE;
          else if (rx_byte == 8'hD5)
            state <= DATA;
          else if (rx_byte == 8'h55)
            state <= PREAMBLE;
          else
            state <= SKIP;
        DATA:
          if (!rx_valid)
            state <= ENDING;
        ENDING:
          state <= IDLE;
        SKIP:
          if (!rx_valid)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase

      crc_good <= crc == CRC_RESIDUE;

      if (state != DATA && state != ENDING) begin
        crc      <= '1;
        count    <= '0;
        index    <= 2'd2;
        word     <= '0;
        pending  <= 1'b0;
        first    <= 1'b1;
        errored  <= 1'b0;
        overflow <= 1'b0;
        too_long <= 1'b0;
      end else if (state == DATA && rx_valid) begin
        crc   <= crc32_byte(crc, rx_byte);
        count <= count + 1'b1;
        if (rx_error)
          errored <= 1'b1;
        if (count == 11'(MAX_BYTES))
          too_long <= 1'b1;
        if (take) begin
          if (wr_en) begin
            first <= 1'b0;
            if (wr_full)
              overflow <= 1'b1;
          end
          index <= index + 1'b1;
          if (index == 2'd3) begin
            held    <= merged;
            pending <= 1'b1;
            word    <= '0;
          end else begin
            word    <= merged;
            pending <= 1'b0;
          end
        end
      end

      if (finish && !good)
        bad_toggle <= !bad_toggle;
      if (finish && good && !keep)
        drop_toggle <= !drop_toggle;
    end

endmodule
