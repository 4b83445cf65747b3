module gridder_drain_unit #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         entry_valid,
  input  logic [2:0]   entry_tile,
  input  logic         entry_copy,
  output logic         entry_pop,

  output logic [7:0]   command_valid,
  output logic         command_read,
  output logic         command_free,
  output logic         command_clear,
  output logic         command_copy,
  output logic [6:0]   command_address,

  input  logic         chain_valid,
  input  logic [127:0] chain_data,
  output logic         push_valid,
  output logic [127:0] push_data,
  output logic [2:0]   push_dest,
  output logic         push_last,
  input  logic         fifo_pop,

  output logic         clear_done,
  output logic         busy
);

  typedef enum logic [2:0] {
    CLEAR,
    CLEAR_WAIT,
    IDLE,
    READ,
    FREE,
    FLUSH
  } state_t;

  localparam logic [4:0] FIFO_DEPTH = 5'd16;
  localparam logic [6:0] LAST_WORD = 7'(256 / LANES - 1);
  localparam logic [6:0] CLEAR_WAIT_CYCLES = 7'd7;

  state_t     state;
  logic [6:0] word;
  logic [2:0] tile;
  logic       copy;
  logic [4:0] space;
  logic [6:0] arrived;
  logic       subgrid_arrived;
  logic       issue;

  assign issue     = (state == READ) && (space != 5'd0);
  assign entry_pop = (state == IDLE) && entry_valid;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= CLEAR;
      word       <= '0;
      tile       <= '0;
      copy       <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          if (word == LAST_WORD) begin
            state <= CLEAR_WAIT;
            word  <= '0;
          end else begin
            word <= word + 7'd1;
          end
        end
        CLEAR_WAIT: begin
          word <= word + 7'd1;
          if (word == CLEAR_WAIT_CYCLES) begin
            state      <= IDLE;
            clear_done <= 1'b1;
          end
        end
        IDLE: begin
          word <= '0;
          if (entry_valid) begin
            state <= READ;
            tile  <= entry_tile;
            copy  <= entry_copy;
          end
        end
        READ: begin
          if (issue) begin
            word <= word + 7'd1;
            if (word == 7'd127) begin
              state <= FREE;
            end
          end
        end
        FREE: begin
          state <= FLUSH;
        end
        FLUSH: begin
          if (subgrid_arrived) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // command launch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= '0;
      command_read  <= 1'b0;
      command_free  <= 1'b0;
      command_clear <= 1'b0;
      command_copy  <= 1'b0;
    end else begin
      command_read  <= issue;
      command_free  <= state == FREE;
      command_clear <= state == CLEAR;
      command_copy  <= copy;
      if (state == CLEAR) begin
        command_valid <= 8'hff;
      end else if (issue || (state == FREE)) begin
        command_valid <= 8'(1) << tile;
      end else begin
        command_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    command_address <= word;
  end

  // output fifo space, counted with the beats still in the chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= FIFO_DEPTH;
    end else begin
      space <= space - 5'(issue) + 5'(fifo_pop);
    end
  end

  // arrivals
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived         <= '0;
      subgrid_arrived <= 1'b0;
    end else begin
      if (chain_valid) begin
        arrived <= arrived + 7'd1;
      end
      if (entry_pop) begin
        subgrid_arrived <= 1'b0;
      end else if (chain_valid && (arrived == 7'd127)) begin
        subgrid_arrived <= 1'b1;
      end
    end
  end

  assign push_valid = chain_valid;
  assign push_data  = chain_data;
  assign push_dest  = tile;
  assign push_last  = arrived == 7'd127;
  assign busy       = state != IDLE;

endmodule
