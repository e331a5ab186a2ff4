module flash_page
  import regmap_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        pg_valid,
  input  logic        pg_write,
  input  logic [8:0]  pg_addr,
  input  logic [31:0] pg_wdata,
  output logic        pg_ready,
  output logic        pg_error,
  output logic [31:0] pg_rdata,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n
);

  localparam logic [31:0] UNLOCK_KEY    = 32'h554E_4C4B;
  localparam logic [23:0] PROTECTED_TOP = FLASH_PULSE_BASE_RESET[23:0];
  localparam logic [23:0] JUMP_TABLE    = FLASH_JUMP_TABLE_RESET[23:0];

  // settings
  logic        select;
  logic [7:0]  divider;
  logic        unlocked;
  logic [31:0] refusals;

  // command inspection
  logic [2:0]  position;
  logic        holding;
  logic        refused;
  logic [7:0]  opcode;
  logic [15:0] address;

  // byte queue and shifter
  logic [31:0] queue;
  logic [2:0]  queued;
  logic        shifting;
  logic [7:0]  shifter;
  logic [2:0]  bit_index;
  logic [7:0]  half_timer;
  logic        clock_high;
  logic [7:0]  received;
  logic        miso_seen;

  function automatic logic always_guarded(input logic [7:0] code);
    case (code)
      8'hC7, 8'h60, 8'h12, 8'h21, 8'hDC, 8'h32, 8'h34, 8'h38, 8'h3E,
      8'h42, 8'h44, 8'h81, 8'hB7, 8'h01, 8'h31, 8'h11, 8'h5C, 8'h13, 8'h0C,
      8'h6C, 8'hEC:               return 1'b1;
      default:                    return 1'b0;
    endcase
  endfunction

  function automatic logic address_guarded(input logic [7:0] code);
    return code == 8'h02 || code == 8'h20 || code == 8'h52 || code == 8'hD8;
  endfunction

  // last byte touched by a page program or erase at this address
  function automatic logic [23:0] span_end(input logic [7:0] code, input logic [23:0] start);
    case (code)
      8'h20:   return start | 24'h000FFF;
      8'h52:   return start | 24'h007FFF;
      8'hD8:   return start | 24'h00FFFF;
      default: return start | 24'h0000FF;
    endcase
  endfunction

  logic access;
  logic data_write;
  logic busy;
  logic allowed;

  assign busy       = shifting || queued != '0;
  assign access     = pg_valid && !pg_ready && !(pg_write && pg_addr == FLASH_DATA && busy);
  assign data_write = access && pg_write && pg_addr == FLASH_DATA && select;
  assign allowed    = {address[15:0], pg_wdata[7:0]} >= PROTECTED_TOP
                   && span_end(opcode, {address[15:0], pg_wdata[7:0]}) < JUMP_TABLE;
  assign pg_error   = 1'b0;

  always_ff @(posedge clk)
    if (rst) begin
      pg_ready   <= 1'b0;
      pg_rdata   <= '0;
      select     <= FLASH_CONTROL_RESET[FLASH_CONTROL_SELECT_LSB];
      divider    <= FLASH_CONTROL_RESET[FLASH_CONTROL_DIVIDER_LSB +: 8];
      unlocked   <= 1'b0;
      refusals   <= '0;
      position   <= '0;
      holding    <= 1'b0;
      refused    <= 1'b0;
      opcode     <= '0;
      address    <= '0;
      queue      <= '0;
      queued     <= '0;
      shifting   <= 1'b0;
      shifter    <= '0;
      bit_index  <= '0;
      half_timer <= '0;
      clock_high <= 1'b0;
      received   <= '0;
      miso_seen  <= 1'b0;
    end else begin
      pg_ready  <= access;
      pg_rdata  <= '0;
      miso_seen <= flash_miso;

      if (access) begin
        case (pg_addr)
          FLASH_CONTROL:       pg_rdata <= {16'h0, divider, 7'h0, select};
          FLASH_DATA:          pg_rdata <= {24'h0, received};
          FLASH_STATUS:        pg_rdata <= {29'h0, unlocked, refused, busy};
          FLASH_UNLOCK:        pg_rdata <= {31'h0, unlocked};
          FLASH_REFUSALS:      pg_rdata <= refusals;
          FLASH_WAVEFORM_BASE: pg_rdata <= FLASH_WAVEFORM_BASE_RESET;
          FLASH_GOLDEN_BASE:   pg_rdata <= FLASH_GOLDEN_BASE_RESET;
          FLASH_PULSE_BASE:    pg_rdata <= FLASH_PULSE_BASE_RESET;
          FLASH_JUMP_TABLE:    pg_rdata <= FLASH_JUMP_TABLE_RESET;
          FLASH_IMAGE_SIZE:    pg_rdata <= FLASH_IMAGE_SIZE_RESET;
          default:             pg_rdata <= '0;
        endcase

        if (pg_write && pg_addr == FLASH_CONTROL) begin
          select  <= pg_wdata[FLASH_CONTROL_SELECT_LSB];
          divider <= pg_wdata[FLASH_CONTROL_DIVIDER_LSB +: 8];
        end
        if (pg_write && pg_addr == FLASH_UNLOCK)
          unlocked <= pg_wdata == UNLOCK_KEY;
      end

      // a new command starts with every select
      if (!select) begin
        position <= '0;
        holding  <= 1'b0;
        refused  <= 1'b0;
      end

      // program and erase commands are held back until their address is known
      if (data_write) begin
        if (position != 3'd4)
          position <= position + 1'b1;
        if (refused) begin
          // the rest of a refused command never reaches the flash
        end else if (position == '0 && !unlocked && always_guarded(pg_wdata[7:0])) begin
          refused <= 1'b1;
          if (refusals != 32'hFFFF_FFFF)
            refusals <= refusals + 1'b1;
        end else if (position == '0 && !unlocked && address_guarded(pg_wdata[7:0])) begin
          holding <= 1'b1;
          opcode  <= pg_wdata[7:0];
        end else if (holding && position != 3'd3) begin
          address <= {address[7:0], pg_wdata[7:0]};
        end else if (holding) begin
          holding <= 1'b0;
          if (allowed) begin
            queue  <= {opcode, address[15:0], pg_wdata[7:0]};
            queued <= 3'd4;
          end else begin
            refused <= 1'b1;
            if (refusals != 32'hFFFF_FFFF)
              refusals <= refusals + 1'b1;
          end
        end else begin
          queue  <= {pg_wdata[7:0], 24'h0};
          queued <= 3'd1;
        end
      end

      // mode 0 shifter, MISO sampled at the end of the high half
      if (!shifting && queued != '0) begin
        shifting   <= 1'b1;
        shifter    <= queue[31:24];
        queue      <= {queue[23:0], 8'h0};
        queued     <= queued - 1'b1;
        bit_index  <= '0;
        half_timer <= '0;
        clock_high <= 1'b0;
      end else if (shifting) begin
        half_timer <= half_timer + 1'b1;
        if (half_timer == divider) begin
          half_timer <= '0;
          clock_high <= !clock_high;
          if (clock_high) begin
            shifter   <= {shifter[6:0], miso_seen};
            bit_index <= bit_index + 1'b1;
            if (bit_index == 3'd7) begin
              shifting <= 1'b0;
              received <= {shifter[6:0], miso_seen};
            end
          end
        end
      end
    end

  assign flash_cs_n = !select;
  assign flash_mosi = shifter[7];
  assign flash_wp_n = 1'b1;

  USRMCLK configuration_clock (.USRMCLKI(clock_high), .USRMCLKTS(1'b0));

endmodule
