// Sample store reader with prefetch queue, unpacking and angle accumulator
//
// The reader asks for a run of store words, at most one new request every four cycles, and keeps
// up to two words requested or queued. A request held back by a bank conflict does not delay the
// start of the next one, so a conflict costs latency but no throughput. Each queued word is
// unpacked into one sample per allowed cycle, with its symbol number and the results of the first
// micro-rotation, which does not depend on the angle. The angle register loads the start angle
// with the first sample of a run and adds a quarter turn per sample.
module eq_reader #(
  parameter logic [1:0] FIRST_SAMPLE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // run of words
  input  logic        start,
  output logic        start_ready,
  input  logic [3:0]  start_bank,
  input  logic [7:0]  start_addr,
  input  logic [5:0]  start_word,
  input  logic [5:0]  start_words,

  // store port
  output logic        rd_valid,
  output logic [3:0]  rd_bank,
  output logic [7:0]  rd_addr,
  input  logic        rd_ready,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,

  // unpacking
  input  logic        emit_allow,
  input  logic        first_allow,
  input  logic [11:0] angle_start,
  output logic        emit,
  output logic        emit_first,
  output logic [10:0] emit_sum,
  output logic [10:0] emit_sum_negated,
  output logic [10:0] emit_difference,
  output logic [10:0] emit_difference_negated,
  output logic [7:0]  emit_symbol,

  // angle of the sample in the stage
  output logic [11:0] angle
);

  // Requests
  logic [5:0] request_left;
  logic [5:0] request_word;
  logic       request_first;
  logic [1:0] request_gap;
  logic [1:0] outstanding;
  logic       offered;
  logic       accepted;
  logic       popped;

  assign start_ready = (request_left == 6'd0);
  assign rd_valid = (request_left != 6'd0) && (outstanding != 2'd2) && (offered || request_gap == 2'd0);
  assign accepted = rd_valid && rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_left  <= 6'd0;
      request_word  <= 6'd0;
      request_first <= 1'b0;
      rd_bank       <= 4'd0;
      rd_addr       <= 8'd0;
    end else if (start && start_ready) begin
      request_left  <= start_words;
      request_word  <= start_word;
      request_first <= 1'b1;
      rd_bank       <= start_bank;
      rd_addr       <= start_addr;
    end else if (accepted) begin
      request_left  <= request_left - 6'd1;
      request_word  <= request_word + 6'd1;
      request_first <= 1'b0;
      if (rd_bank == 4'd9) begin
        rd_bank <= 4'd0;
        rd_addr <= rd_addr + 8'd1;
      end else begin
        rd_bank <= rd_bank + 4'd1;
      end
    end
  end

  // Request spacing and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered     <= 1'b0;
      request_gap <= 2'd0;
      outstanding <= 2'd0;
    end else begin
      offered <= rd_valid && !rd_ready;
      if (rd_valid && !offered) begin
        request_gap <= 2'd3;
      end else if (request_gap != 2'd0) begin
        request_gap <= request_gap - 2'd1;
      end
      if (accepted && !popped) begin
        outstanding <= outstanding + 2'd1;
      end else if (popped && !accepted) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  // Words in flight
  // The tags follow the store's fixed latency of three cycles.
  logic [2:0][5:0] flight_words;
  logic [2:0]      flight_firsts;
  logic [5:0]      flight_word;
  logic            flight_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_words  <= '0;
      flight_firsts <= '0;
    end else begin
      flight_words  <= {flight_words[1:0], request_word};
      flight_firsts <= {flight_firsts[1:0], request_first};
    end
  end

  assign flight_word = flight_words[2];
  assign flight_first = flight_firsts[2];

  // Prefetch queue
  logic        head_valid;
  logic [63:0] head_data;
  logic [5:0]  head_word;
  logic        head_first;
  logic        tail_valid;
  logic [63:0] tail_data;
  logic [5:0]  tail_word;
  logic        tail_first;
  logic        head_free;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;

  assign head_free = !head_valid || popped;
  assign head_load = head_free && (tail_valid || rsp_valid);
  assign tail_load = rsp_valid && (!head_free || tail_valid);

  clock_gate u_head_gate (.clk(clk), .enable(head_load), .scan_en(scan_en), .gclk(head_clk));
  clock_gate u_tail_gate (.clk(clk), .enable(tail_load), .scan_en(scan_en), .gclk(tail_clk));

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data  <= 64'd0;
      head_word  <= 6'd0;
      head_first <= 1'b0;
    end else if (tail_valid) begin
      head_data  <= tail_data;
      head_word  <= tail_word;
      head_first <= tail_first;
    end else begin
      head_data  <= rsp_data;
      head_word  <= flight_word;
      head_first <= flight_first;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_data  <= 64'd0;
      tail_word  <= 6'd0;
      tail_first <= 1'b0;
    end else begin
      tail_data  <= rsp_data;
      tail_word  <= flight_word;
      tail_first <= flight_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= tail_valid || rsp_valid;
        tail_valid <= tail_valid && rsp_valid;
      end else begin
        tail_valid <= tail_valid || rsp_valid;
      end
    end
  end

  // Unpacking
  logic [1:0]  sample_index;
  logic        head_first_sample;
  logic [15:0] sample;
  logic        next_first;

  assign head_first_sample = head_first && (sample_index == FIRST_SAMPLE);
  assign emit = head_valid && emit_allow && (first_allow || !head_first_sample);
  assign popped = emit && (sample_index == 2'd3);
  assign emit_first = emit && head_first_sample;
  assign next_first = tail_valid ? tail_first : flight_first;

  always_comb begin
    case (sample_index)
      2'd0: sample = head_data[15:0];
      2'd1: sample = head_data[31:16];
      2'd2: sample = head_data[47:32];
      default: sample = head_data[63:48];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 2'd0;
    end else if (head_load) begin
      sample_index <= next_first ? FIRST_SAMPLE : 2'd0;
    end else if (emit) begin
      sample_index <= sample_index + 2'd1;
    end
  end

  // First micro-rotation: x = 2I and y = 2Q give x + y and y - x
  logic [10:0] twice_i;
  logic [10:0] twice_q;

  assign twice_i = {{2{sample[15]}}, sample[15:8], 1'b0};
  assign twice_q = {{2{sample[7]}}, sample[7:0], 1'b0};

  assign emit_sum = twice_i + twice_q;
  assign emit_sum_negated = 11'd0 - twice_i - twice_q;
  assign emit_difference = twice_q - twice_i;
  assign emit_difference_negated = twice_i - twice_q;
  assign emit_symbol = {head_word, sample_index};

  // Angle accumulator
  // Only the 12-bit add sits in front of the angle register, so the stage
  // keeps its slack for a per-symbol increment.
  logic angle_clk;

  clock_gate u_angle_gate (.clk(clk), .enable(emit), .scan_en(scan_en), .gclk(angle_clk));

  eq_angle u_angle (
    .clk   (angle_clk),
    .rst_n (rst_n),
    .load  (head_first_sample),
    .start (angle_start),
    .step  (12'd1024),
    .angle (angle)
  );

endmodule
