// APB registers and crossings

module ptu_apb_regs
  import ptu_pkg::*;
#(
  parameter int EPOCHS = 64
) (
  // APB domain
  input  logic                 clk_apb,
  input  logic                 rst_apb_n,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // core domain
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  output logic                 engine_enable,
  output logic [CLIENTS-1:0]   client_enable,
  output logic                 cfg_hold,
  input  logic                 epoch_busy,
  input  logic [$clog2(EPOCHS):0] epochs_in_flight,
  input  logic                 clear_done,
  input  logic                 event_pte,
  input  logic                 event_inv,
  input  logic                 event_cpl,
  input  logic                 err_write,
  input  logic                 err_cmd,
  input  logic                 err_overflow
);

  // register map, word index of apb_paddr[11:2]
  localparam logic [9:0] WORD_CTRL        = 10'd0;
  localparam logic [9:0] WORD_CLIENT_MASK = 10'd1;
  localparam logic [9:0] WORD_STATUS      = 10'd2;
  localparam logic [9:0] WORD_ERR_STATUS  = 10'd3;
  localparam logic [9:0] WORD_PTE_COUNT   = 10'd4;
  localparam logic [9:0] WORD_INV_COUNT   = 10'd5;
  localparam logic [9:0] WORD_CPL_COUNT   = 10'd6;

  localparam logic [CLIENTS-1:0] MASK_RESET = {CLIENTS{1'b1}};

  // crossing signals
  logic               request;
  logic               request_core;
  logic               acknowledge;
  logic               acknowledge_apb;
  logic [11:0]        hold_addr;
  logic               hold_write;
  logic [CLIENTS-1:0] hold_wdata;
  logic [31:0]        response_data;
  logic               response_error;

  // APB side
  logic start;

  // A new request waits for the acknowledge of the previous one to fall,
  // which also covers a request abandoned by an APB reset. Nothing is held
  // during the reset, because the core can still be reading an abandoned access.
  assign start = rst_apb_n & apb_psel & apb_penable & ~request & ~apb_pready & ~acknowledge_apb;

  // hold the access for the core
  always_ff @(posedge clk_apb) begin
    if (start) begin
      hold_addr  <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata[CLIENTS-1:0];
    end
  end

  // request and completion
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if (start) begin
        request <= 1'b1;
      end else if (request && acknowledge_apb) begin
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata  <= response_data;
      end
    end
  end

  ptu_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_core)
  );

  ptu_sync u_acknowledge_sync (
    .clk (clk_apb),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_HOLD,
    CORE_DECIDE,
    CORE_ANSWER
  } core_state_t;

  core_state_t core_state;
  logic [2:0]  settle_count;
  logic        settled;

  logic [31:0] pte_count;
  logic [31:0] inv_count;
  logic [31:0] cpl_count;
  logic [2:0]  err_status;

  logic [9:0]  word;
  logic        aligned;
  logic        mapped;
  logic        read_only;
  logic        bad_access;
  logic        config_write;
  logic        err_clear;
  logic [31:0] read_data;
  logic [31:0] status_word;

  // decode the held access
  assign word      = hold_addr[11:2];
  assign aligned   = hold_addr[1:0] == 2'b00;
  assign mapped    = aligned && word <= WORD_CPL_COUNT;
  assign read_only = word == WORD_STATUS || word == WORD_PTE_COUNT || word == WORD_INV_COUNT || word == WORD_CPL_COUNT;
  assign bad_access   = !mapped || (hold_write && read_only);
  assign config_write = hold_write && !bad_access && (word == WORD_CTRL || word == WORD_CLIENT_MASK);
  assign err_clear    = core_state == CORE_IDLE && settled && request_core && hold_write && !bad_access && word == WORD_ERR_STATUS;

  // select read data
  always_comb begin
    status_word = '0;
    status_word[6:0] = 7'(epochs_in_flight);
    status_word[8] = clear_done;
    read_data = '0;
    if (!bad_access && !hold_write) begin
      case (word)
        WORD_CTRL:        read_data[0] = engine_enable;
        WORD_CLIENT_MASK: read_data[CLIENTS-1:0] = client_enable;
        WORD_STATUS:      read_data = status_word;
        WORD_ERR_STATUS:  read_data[2:0] = err_status;
        WORD_PTE_COUNT:   read_data = pte_count;
        WORD_INV_COUNT:   read_data = inv_count;
        WORD_CPL_COUNT:   read_data = cpl_count;
        default:          read_data = '0;
      endcase
    end
  end

  // Hold off answering for seven cycles after a core reset. The reset can cut
  // short an acknowledge that the APB side still samples, and the response it
  // captures then must not be reloaded under it.
  assign settled = settle_count == 3'd7;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // execute the access
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_state    <= CORE_IDLE;
      acknowledge   <= 1'b0;
      cfg_hold      <= 1'b0;
      engine_enable <= 1'b0;
      client_enable <= MASK_RESET;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (settled && request_core) begin
            if (config_write) begin
              cfg_hold   <= 1'b1;
              core_state <= CORE_HOLD;
            end else begin
              acknowledge <= 1'b1;
              core_state  <= CORE_ANSWER;
            end
          end
        end

        // Allocation is held off for two cycles before epoch_busy is trusted.
        CORE_HOLD: begin
          core_state <= CORE_DECIDE;
        end

        CORE_DECIDE: begin
          if (!epoch_busy) begin
            if (word == WORD_CTRL) begin
              engine_enable <= hold_wdata[0];
            end else begin
              client_enable <= hold_wdata;
            end
          end
          cfg_hold    <= 1'b0;
          acknowledge <= 1'b1;
          core_state  <= CORE_ANSWER;
        end

        CORE_ANSWER: begin
          if (!request_core) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // The response is not reset, so a core reset never changes it while the
  // APB side may be sampling it.
  always_ff @(posedge clk_core) begin
    if (core_state == CORE_IDLE && settled && request_core && !config_write) begin
      response_data  <= read_data;
      response_error <= bad_access;
    end else if (core_state == CORE_DECIDE) begin
      response_data  <= '0;
      response_error <= epoch_busy;
    end
  end

  // error status, set wins over clear
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      err_status <= '0;
    end else begin
      if (err_clear) begin
        err_status <= (err_status & ~hold_wdata[2:0]) | {err_overflow, err_cmd, err_write};
      end else begin
        err_status <= err_status | {err_overflow, err_cmd, err_write};
      end
    end
  end

  // event counters
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pte_count <= '0;
      inv_count <= '0;
      cpl_count <= '0;
    end else begin
      if (event_pte) begin
        pte_count <= pte_count + 32'd1;
      end
      if (event_inv) begin
        inv_count <= inv_count + 32'd1;
      end
      if (event_cpl) begin
        cpl_count <= cpl_count + 32'd1;
      end
    end
  end

endmodule
