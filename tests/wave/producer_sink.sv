`timescale 1ns / 1ps

module producer_sink (
  input  logic        clk,
  input  logic        rst,

  input  logic        prod_req,
  input  logic [23:0] prod_req_words,
  output logic        prod_grant,
  output logic        prod_refuse,
  input  logic        prod_valid,
  input  logic [31:0] prod_data,
  output logic        prod_ready,
  input  logic        prod_abort,

  input  logic        hold,
  output int          errors,
  output int          requests,
  output int          granted,
  output int          refusals,
  output int          aborts,
  output longint      last_activity
);

  int     log_file = 0;
  int     ready_percent = 100;
  int     grant_delay = 2;
  bit     refuse_list [int];
  logic [31:0] random = 32'h2545f491;

  typedef enum {IDLE, WAITING, DATA} state_t;
  state_t state = IDLE;
  int     delay_left = 0;
  int     words_left = 0;
  logic [23:0] asked = '0;
  bit     abandon = 1'b0;
  longint cycle = 0;

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] next = value ^ (value << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  function automatic void open_log(input string path);
    log_file = $fopen(path, "w");
    if (log_file == 0) $display("ERROR cannot write %s", path);
  endfunction

  function automatic void refuse(input int index);
    refuse_list[index] = 1'b1;
  endfunction

  function automatic void fault(input string what);
    errors++;
    if (errors <= 20) $display("ERROR producer port at %0t: %s", $realtime, what);
  endfunction

  initial begin
    errors = 0;
    requests = 0;
    granted = 0;
    refusals = 0;
    aborts = 0;
    last_activity = 0;
    prod_grant = 1'b0;
    prod_refuse = 1'b0;
    prod_ready = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    prod_grant  <= 1'b0;
    prod_refuse <= 1'b0;
    if (rst) begin
      state <= IDLE;
      prod_ready <= 1'b0;
    end else begin
      if (prod_req || prod_valid || prod_abort) last_activity <= cycle;
      if (prod_valid && state != DATA) fault("a word without a grant");
      if (prod_abort && log_file != 0) $fdisplay(log_file, "abort %0d %0t", words_left, $realtime);
      case (state)
        IDLE:
          if (prod_req && !prod_grant && !prod_refuse) begin
            state      <= WAITING;
            asked      <= prod_req_words;
            delay_left <= grant_delay;
            abandon    <= prod_abort;
            if (prod_req_words < 24'd4) fault($sformatf("a request of %0d words", prod_req_words));
          end
        WAITING: begin
          if (!prod_req) fault("a request withdrawn before its answer");
          if (prod_req_words != asked) fault("the requested size changed while waiting");
          if (prod_abort) abandon <= 1'b1;
          if (delay_left > 0) delay_left <= delay_left - 1;
          else if (refuse_list.exists(requests)) begin
            prod_refuse <= 1'b1;
            refusals    <= refusals + 1;
            requests    <= requests + 1;
            state       <= IDLE;
            if (log_file != 0) $fdisplay(log_file, "refuse %0d", asked);
          end else if (!hold) begin
            prod_grant <= 1'b1;
            granted    <= granted + 1;
            requests   <= requests + 1;
            words_left <= int'(asked);
            state      <= DATA;
            if (log_file != 0) $fdisplay(log_file, "grant %0d %0t", asked, $realtime);
          end
        end
        DATA: begin
          if (prod_valid && prod_ready) begin
            if (log_file != 0) $fdisplay(log_file, "%08x", prod_data);
            words_left <= words_left - 1;
            if (words_left == 1) state <= IDLE;
          end
          if (prod_abort) begin
            aborts <= aborts + 1;
            state  <= IDLE;
          end
        end
      endcase
      prod_ready <= (random % 100) < ready_percent;
      random <= shuffle(random);
    end
  end

endmodule
