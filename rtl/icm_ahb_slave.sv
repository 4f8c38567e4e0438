// AHB-Lite slave front end of the register block, reset directly by the pin.
module icm_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,               // at the pin, not pipelined

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [13:0] register_index,      // word address of the data phase
  output logic        register_write,      // write ahb_hwdata at the end of this cycle
  input  logic [31:0] register_rdata,
  input  logic        init_started,
  input  logic        init_busy,
  output logic        window_start,
  input  logic        window_done,
  input  logic        window_error,
  input  logic [31:0] window_rdata
);

  localparam logic [13:0] COMMAND_INDEX = 14'h0002;
  localparam logic [13:0] WINDOW_HEADER_INDEX = 14'h0021;
  localparam logic [13:0] WINDOW_DATA_INDEX = 14'h0022;
  localparam logic [13:0] WINDOW_WRITE_INDEX = 14'h0023;
  localparam logic [13:0] WINDOW_INVERT_INDEX = 14'h0024;

  // The top's reset pipeline has two stages and each partition's two more.
  localparam logic [2:0] WAKE_CYCLES = 3'd4;

  localparam logic [2:0] KIND_WRITE = 3'd0;
  localparam logic [2:0] KIND_READ = 3'd1;
  localparam logic [2:0] KIND_COMMAND = 3'd2;
  localparam logic [2:0] KIND_WINDOW = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_WRITE = 4'd1;
  localparam logic [3:0] STATE_HOLD = 4'd2;
  localparam logic [3:0] STATE_READ = 4'd3;
  localparam logic [3:0] STATE_COMMAND = 4'd4;
  localparam logic [3:0] STATE_WINDOW_WAIT = 4'd5;
  localparam logic [3:0] STATE_WINDOW_BUSY = 4'd6;
  localparam logic [3:0] STATE_ERROR_FIRST = 4'd7;
  localparam logic [3:0] STATE_ERROR_LAST = 4'd8;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  kind_state;
  logic [2:0]  kind;
  logic [2:0]  kind_held;
  logic [2:0]  kind_next;
  logic [2:0]  wake_count;
  logic        awake;
  logic        address_phase;
  logic [13:0] address_index;
  logic        size_ok;
  logic        started_now;

  // WAKE COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= '0;
    end else if (!awake) begin
      wake_count <= wake_count + 3'd1;
    end
  end

  assign awake = wake_count == WAKE_CYCLES;

  // ADDRESS PHASE
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign address_index = ahb_haddr[15:2];
  assign size_ok = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'd0;

  // A start written in this cycle counts already, so a transfer right behind it sees it.
  assign started_now = init_started || (register_write && register_index == COMMAND_INDEX && ahb_hwdata[0]);

  always_comb begin
    if (!size_ok) begin
      kind = KIND_ERROR;
    end else if (ahb_hwrite) begin
      case (address_index)
        COMMAND_INDEX:       kind = started_now ? KIND_COMMAND : KIND_WRITE;
        WINDOW_WRITE_INDEX:  kind = started_now ? KIND_ERROR : KIND_WINDOW;
        WINDOW_INVERT_INDEX: kind = KIND_WINDOW;
        default:             kind = KIND_WRITE;
      endcase
    end else begin
      case (address_index)
        WINDOW_HEADER_INDEX: kind = KIND_WINDOW;
        WINDOW_DATA_INDEX:   kind = KIND_WINDOW;
        default:             kind = KIND_READ;
      endcase
    end
  end

  // DATA PHASE
  assign kind_next = address_phase ? kind : kind_held;

  always_comb begin
    case (kind_next)
      KIND_WRITE:   kind_state = STATE_WRITE;
      KIND_READ:    kind_state = STATE_READ;
      KIND_COMMAND: kind_state = STATE_COMMAND;
      KIND_WINDOW:  kind_state = STATE_WINDOW_WAIT;
      default:      kind_state = STATE_ERROR_FIRST;
    endcase
  end

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE, STATE_WRITE, STATE_ERROR_LAST: begin
        if (address_phase) begin
          state_next = awake ? kind_state : STATE_HOLD;
        end else begin
          state_next = STATE_IDLE;
        end
      end
      STATE_HOLD: begin
        if (awake) begin
          state_next = kind_state;
        end
      end
      STATE_READ: begin
        state_next = STATE_IDLE;
      end
      STATE_COMMAND: begin
        state_next = ahb_hwdata[0] ? STATE_ERROR_FIRST : STATE_IDLE;
      end
      STATE_WINDOW_WAIT: begin
        if (!init_busy) begin
          state_next = STATE_WINDOW_BUSY;
        end
      end
      STATE_WINDOW_BUSY: begin
        if (window_done) begin
          state_next = window_error ? STATE_ERROR_FIRST : STATE_IDLE;
        end
      end
      STATE_ERROR_FIRST: begin
        state_next = STATE_ERROR_LAST;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      kind_held <= KIND_WRITE;
      register_index <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      window_start <= 1'b0;
    end else begin
      state <= state_next;
      if (address_phase) begin
        kind_held <= kind;
        register_index <= address_index;
      end
      ahb_hreadyout <= state_next == STATE_IDLE || state_next == STATE_WRITE || state_next == STATE_ERROR_LAST;
      ahb_hresp <= state_next == STATE_ERROR_FIRST || state_next == STATE_ERROR_LAST;
      if (state == STATE_READ) begin
        ahb_hrdata <= register_rdata;
      end else if (state == STATE_WINDOW_BUSY && window_done) begin
        ahb_hrdata <= window_rdata;
      end
      window_start <= state == STATE_WINDOW_WAIT && !init_busy;
    end
  end

  assign register_write = state == STATE_WRITE;

endmodule
