module link_credit #(
  parameter int WIDTH  = 32,
  parameter int DEPTH  = 16,  // receiver FIFO in words, at least the credit round trip
  parameter int RELAYS = 0    // relay registers on each of the forward and return paths
) (
  input  logic             clk,

  input  logic             send_rst,
  input  logic             send_valid,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_ready,
  output logic             send_up,

  input  logic             recv_rst,
  output logic             recv_valid,
  output logic [WIDTH-1:0] recv_data,
  input  logic             recv_ready,
  output logic             recv_up
);

  localparam int COUNT = $clog2(DEPTH + 1);
  localparam int INDEX = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int ROUND_TRIP = 2 * RELAYS + 4;
  localparam int HOLD = $clog2(ROUND_TRIP + 1);

  // An end sends its flush during its own reset and for one round trip after
  // it. That covers every word and credit that the far end sent before it saw
  // the flush, and since neither end answers the other's flush, no flush can
  // keep the link down once both resets have ended.

  // end outputs
  logic             forward_valid;
  logic             forward_flush;
  logic [WIDTH-1:0] forward_data;
  logic [COUNT-1:0] return_credit;
  logic             return_flush;

  // relay outputs
  logic             arrive_valid;
  logic             arrive_flush;
  logic [WIDTH-1:0] arrive_data;
  logic [COUNT-1:0] credit_back;
  logic             flush_back;

  if (RELAYS == 0) begin : direct
    assign {arrive_valid, arrive_flush, arrive_data} = {forward_valid, forward_flush, forward_data};
    assign {credit_back, flush_back} = {return_credit, return_flush};
  end else begin : relayed
    for (genvar stage = 0; stage < RELAYS; stage++) begin : relay
      (* keep *) logic [WIDTH+1:0] forward;
      (* keep *) logic [COUNT:0]   back;

      if (stage == 0) begin : first
        always_ff @(posedge clk) begin
          forward <= {forward_valid, forward_flush, forward_data};
          back    <= {return_credit, return_flush};
        end
      end else begin : next
        always_ff @(posedge clk) begin
          forward <= relay[stage - 1].forward;
          back    <= relay[stage - 1].back;
        end
      end
    end

    assign {arrive_valid, arrive_flush, arrive_data} = relay[RELAYS - 1].forward;
    assign {credit_back, flush_back} = relay[RELAYS - 1].back;
  end

  // sender end

  logic [HOLD-1:0]  send_hold;
  logic             send_live;
  logic             sent;
  logic [COUNT-1:0] credits;
  logic [COUNT-1:0] credits_next;

  always_ff @(posedge clk)
    if (send_rst)
      send_hold <= HOLD'(ROUND_TRIP);
    else if (send_hold != '0)
      send_hold <= send_hold - 1'b1;

  assign send_live = !send_rst && send_hold == '0 && !flush_back;
  assign sent = send_valid && send_ready;
  assign credits_next = credits - COUNT'(sent) + credit_back;

  always_ff @(posedge clk)
    if (!send_live) begin
      credits    <= '0;
      send_ready <= 1'b0;
      send_up    <= 1'b0;
    end else begin
      credits    <= credits_next;
      send_ready <= credits_next != '0;
      send_up    <= send_up || credit_back != '0;
    end

  // a word sent with the flush is dropped at the receiver
  always_ff @(posedge clk) begin
    forward_valid <= sent;
    forward_data  <= send_data;
    forward_flush <= send_rst || send_hold != '0;
  end

  // receiver end

  logic [HOLD-1:0]  recv_hold;
  logic             recv_live;
  logic             take;
  logic             given;
  logic [COUNT-1:0] fill_next;
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;
  logic [COUNT-1:0] fill;
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (recv_rst)
      recv_hold <= HOLD'(ROUND_TRIP);
    else if (recv_hold != '0)
      recv_hold <= recv_hold - 1'b1;

  assign recv_live = !recv_rst && recv_hold == '0 && !arrive_flush;
  assign take = arrive_valid && recv_live && recv_up;
  assign given = recv_valid && recv_ready;
  assign fill_next = fill + COUNT'(take) - COUNT'(given);

  function automatic logic [INDEX-1:0] following(input logic [INDEX-1:0] index);
    return index == INDEX'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk)
    if (take)
      memory[write_index] <= arrive_data;

  assign recv_data = memory[read_index];

  always_ff @(posedge clk) begin
    recv_up <= recv_live;
    if (!recv_live) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
      recv_valid  <= 1'b0;
    end else begin
      if (take)
        write_index <= following(write_index);
      if (given)
        read_index <= following(read_index);
      fill       <= fill_next;
      recv_valid <= fill_next != '0;
    end
  end

  // the whole depth returns as credit in the first cycle up
  always_ff @(posedge clk) begin
    return_flush <= recv_rst || recv_hold != '0;
    if (!recv_live)
      return_credit <= '0;
    else if (!recv_up)
      return_credit <= COUNT'(DEPTH);
    else
      return_credit <= COUNT'(given);
  end

endmodule
