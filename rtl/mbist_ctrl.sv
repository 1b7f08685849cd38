module mbist_ctrl #(
  parameter int MACROS = 9
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              start,
  output wire              halt_req,
  input  wire              sched_halted,
  input  wire              squarer_idle,
  input  wire              loop_idle,
  output wire              mem_block,
  output wire              bist_en,
  output wire              engine_start,
  input  wire [MACROS-1:0] engine_done,
  input  wire [MACROS-1:0] engine_fail,
  output wire              halted,
  output wire [15:0]       status
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    BLOCK,
    ENTER,
    TEST,
    LEAVE,
    SETTLE,
    FINISHED
  } step_t;

  // binary state codes, smaller here than a one-hot recoding
  (* fsm_encoding = "none" *) step_t step;
  logic  halt_req_q;
  logic  mem_block_q;
  logic  bist_en_q;
  logic  engine_start_q;
  logic  running;
  logic  done;

  wire drained = sched_halted && squarer_idle && loop_idle;

  // bist_en changes with an idle cycle on either side, and the core stays halted until reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      halt_req_q <= 1'b0;
      mem_block_q <= 1'b0;
      bist_en_q <= 1'b0;
      engine_start_q <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      engine_start_q <= 1'b0;
      case (step)
        IDLE: begin
          if (start) begin
            halt_req_q <= 1'b1;
            running <= 1'b1;
            step <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            mem_block_q <= 1'b1;
            step <= BLOCK;
          end
        end
        BLOCK: begin
          bist_en_q <= 1'b1;
          step <= ENTER;
        end
        ENTER: begin
          engine_start_q <= 1'b1;
          step <= TEST;
        end
        TEST: begin
          if (&engine_done) begin
            step <= LEAVE;
          end
        end
        LEAVE: begin
          bist_en_q <= 1'b0;
          step <= SETTLE;
        end
        SETTLE: begin
          running <= 1'b0;
          done <= 1'b1;
          step <= FINISHED;
        end
        default: begin
        end
      endcase
    end
  end

  assign halt_req = halt_req_q;
  assign mem_block = mem_block_q;
  assign halted = mem_block_q;
  assign bist_en = bist_en_q;
  assign engine_start = engine_start_q;

  // status word
  wire [9:0] fail = 10'(engine_fail);

  assign status = {2'b00, halted, fail, |fail, done, running};

endmodule
