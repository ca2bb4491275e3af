// Control registers on clk_ctl behind an AXI4-Lite slave, with cascade word assembly and the level table.
module fdt_ctl_regs (
  input  logic         clk_ctl,
  input  logic         rst,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic [11:0]  ctl_awaddr,
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  output logic [1:0]   ctl_bresp,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  input  logic [11:0]  ctl_araddr,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic         ctl_irq,

  // core state, read through timed paths
  input  logic         core_in_reset,
  input  logic         core_busy,
  input  logic         start_ack,
  input  logic         commit_done,
  input  logic [7:0]   last_tag,
  input  logic [6:0]   live_count,
  input  logic [31:0]  frame_stats,
  input  logic [31:0]  perf_cycles,
  input  logic [31:0]  perf_slots,
  input  logic         event_frame_done,
  input  logic         event_bus_error,
  input  logic         event_group_overflow,
  input  logic         event_track_overflow,

  // requests and settings towards the core
  output logic         start_pending,
  output logic         commit_req,
  output logic [8:0]   csc_addr,
  output logic [127:0] csc_word,
  output logic         raster_enable,
  output logic [4:0]   pyramid,
  output logic [31:0]  raster_quota,
  output logic [19:0]  track_cfg,
  output logic [31:0]  kf_q_pos,
  output logic [31:0]  kf_q_vel,
  output logic [31:0]  kf_r,
  output logic [31:0]  kf_p_pos,
  output logic [31:0]  kf_p_vel,
  output logic [16:0]  norm_floor,

  // level table read port
  input  logic [4:0]   level_select,
  output logic [27:0]  level_base,
  output logic [11:0]  level_width,
  output logic [11:0]  level_height,
  output logic [11:0]  level_stride
);

  import fdt_pkg::*;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // REGISTER OFFSETS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_DOORBELL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDR_PYRAMID = 12'h018;
  localparam logic [11:0] ADDR_RASTER_QUOTA = 12'h01C;
  localparam logic [11:0] ADDR_TRACK_CFG = 12'h020;
  localparam logic [11:0] ADDR_KF_Q_POS = 12'h024;
  localparam logic [11:0] ADDR_KF_Q_VEL = 12'h028;
  localparam logic [11:0] ADDR_KF_R = 12'h02C;
  localparam logic [11:0] ADDR_KF_P_POS = 12'h030;
  localparam logic [11:0] ADDR_KF_P_VEL = 12'h034;
  localparam logic [11:0] ADDR_NORM_FLOOR = 12'h038;
  localparam logic [11:0] ADDR_FRAME_STATS = 12'h03C;
  localparam logic [11:0] ADDR_CSC_ADDR = 12'h040;
  localparam logic [11:0] ADDR_CSC_DATA0 = 12'h044;
  localparam logic [11:0] ADDR_CSC_DATA1 = 12'h048;
  localparam logic [11:0] ADDR_CSC_DATA2 = 12'h04C;
  localparam logic [11:0] ADDR_CSC_DATA3 = 12'h050;
  localparam logic [11:0] ADDR_PERF_CYCLES = 12'h058;
  localparam logic [11:0] ADDR_PERF_SLOTS = 12'h05C;

  // WRITE CHANNEL STATE
  typedef enum logic [1:0] {
    WRITE_COLLECT,
    WRITE_DECODE,
    WRITE_COMMIT,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state;
  logic         address_held;
  logic [11:0]  write_addr;
  logic         data_held;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_now;
  logic         write_error;
  logic         commit_start;

  // SETTINGS AND STATUS
  logic [4:0]   irq_status;
  logic [4:0]   irq_enable;
  logic [31:0]  csc_data0;
  logic [31:0]  csc_data1;
  logic [31:0]  csc_data2;
  logic [31:0]  csc_data3;
  logic         waiting;
  logic         overrun;
  logic [1:0]   ctrl;                        // ENABLE, RASTER
  logic [27:0]  table_base [MAX_LEVELS];
  logic [11:0]  table_width [MAX_LEVELS];
  logic [11:0]  table_height [MAX_LEVELS];
  logic [11:0]  table_stride [MAX_LEVELS];

  // ADDRESS DECODE
  logic [11:0]  read_addr;
  logic         read_decode;
  logic         write_is_table;
  logic [5:0]   write_table_row;
  logic         write_known;
  logic         write_read_only;
  logic         read_is_table;
  logic [5:0]   read_table_row;

  assign write_table_row = write_addr[9:4] - 6'h10;
  assign write_is_table = (write_addr[11:4] >= 8'h10) && (write_addr[11:4] < 8'h28)
                          && (write_addr[1:0] == 2'b00) && (write_addr[3:2] != 2'b11);
  assign read_table_row = read_addr[9:4] - 6'h10;
  assign read_is_table = (read_addr[11:4] >= 8'h10) && (read_addr[11:4] < 8'h28)
                         && (read_addr[1:0] == 2'b00) && (read_addr[3:2] != 2'b11);

  always_comb begin
    write_known = 1'b1;
    write_read_only = 1'b0;
    case (write_addr)
      ADDR_ID, ADDR_STATUS, ADDR_FRAME_STATS, ADDR_PERF_CYCLES, ADDR_PERF_SLOTS: write_read_only = 1'b1;
      ADDR_CTRL, ADDR_DOORBELL, ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE, ADDR_PYRAMID: write_known = 1'b1;
      ADDR_RASTER_QUOTA, ADDR_TRACK_CFG, ADDR_KF_Q_POS, ADDR_KF_Q_VEL, ADDR_KF_R: write_known = 1'b1;
      ADDR_KF_P_POS, ADDR_KF_P_VEL, ADDR_NORM_FLOOR, ADDR_CSC_ADDR: write_known = 1'b1;
      ADDR_CSC_DATA0, ADDR_CSC_DATA1, ADDR_CSC_DATA2, ADDR_CSC_DATA3: write_known = 1'b1;
      default: write_known = write_is_table;
    endcase
  end

  assign write_error = !write_known || write_read_only || (write_strobe != 4'b1111);

  // WRITE HANDSHAKE
  // A write executes in the cycle after address and data are both held, with
  // its decode registered. A cascade commit holds the response until the core
  // has written the word to the lanes.
  logic decoded_error;
  logic decoded_table;
  logic decoded_commit;
  logic [23:0] decoded_row;

  always_ff @(posedge clk_ctl) begin
    decoded_error <= write_error;
    decoded_table <= write_is_table;
    decoded_commit <= (write_addr == ADDR_CSC_DATA3);
    for (int k = 0; k < MAX_LEVELS; k++) begin
      decoded_row[k] <= (write_table_row == 6'(k));
    end
  end

  assign write_now = (write_state == WRITE_DECODE);
  assign commit_start = write_now && !decoded_error && decoded_commit;

  always_ff @(posedge clk_ctl) begin
    if (rst) begin
      write_state <= WRITE_COLLECT;
      address_held <= 1'b0;
      data_held <= 1'b0;
      ctl_awready <= 1'b0;
      ctl_wready <= 1'b0;
      ctl_bvalid <= 1'b0;
      ctl_bresp <= RESP_OKAY;
      commit_req <= 1'b0;
    end else begin
      case (write_state)
        WRITE_COLLECT: begin
          if (ctl_awvalid && ctl_awready) begin
            address_held <= 1'b1;
          end
          if (ctl_wvalid && ctl_wready) begin
            data_held <= 1'b1;
          end
          ctl_awready <= !address_held && !(ctl_awvalid && ctl_awready);
          ctl_wready <= !data_held && !(ctl_wvalid && ctl_wready);
          if (address_held && data_held) begin
            ctl_awready <= 1'b0;
            ctl_wready <= 1'b0;
            write_state <= WRITE_DECODE;
          end
        end
        WRITE_DECODE: begin
          if (commit_start) begin
            write_state <= WRITE_COMMIT;
          end else begin
            write_state <= WRITE_RESPOND;
            ctl_bvalid <= 1'b1;
            ctl_bresp <= decoded_error ? RESP_SLVERR : RESP_OKAY;
          end
        end
        WRITE_COMMIT: begin
          // the request rises only after the previous acknowledge has fallen
          if (!commit_req && !commit_done) begin
            commit_req <= 1'b1;
          end
          if (commit_req && commit_done) begin
            commit_req <= 1'b0;
            write_state <= WRITE_RESPOND;
            ctl_bvalid <= 1'b1;
            ctl_bresp <= RESP_OKAY;
          end
        end
        default: begin
          if (ctl_bready) begin
            ctl_bvalid <= 1'b0;
            address_held <= 1'b0;
            data_held <= 1'b0;
            ctl_awready <= 1'b1;
            ctl_wready <= 1'b1;
            write_state <= WRITE_COLLECT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_awvalid && ctl_awready) begin
      write_addr <= ctl_awaddr;
    end
    if (ctl_wvalid && ctl_wready) begin
      write_data <= ctl_wdata;
      write_strobe <= ctl_wstrb;
    end
  end

  // SETTINGS
  logic register_write;

  assign register_write = write_now && !decoded_error;

  always_ff @(posedge clk_ctl) begin
    if (rst) begin
      ctrl <= '0;
      pyramid <= '0;
      raster_quota <= '0;
      track_cfg <= '0;
      kf_q_pos <= '0;
      kf_q_vel <= '0;
      kf_r <= '0;
      kf_p_pos <= '0;
      kf_p_vel <= '0;
      norm_floor <= '0;
      irq_enable <= '0;
      csc_data0 <= '0;
      csc_data1 <= '0;
      csc_data2 <= '0;
      csc_data3 <= '0;
    end else if (register_write) begin
      case (write_addr)
        ADDR_CTRL: ctrl <= write_data[1:0];
        ADDR_PYRAMID: pyramid <= write_data[4:0];
        ADDR_RASTER_QUOTA: raster_quota <= write_data;
        ADDR_TRACK_CFG: track_cfg <= {write_data[23:16], write_data[11:0]};
        ADDR_KF_Q_POS: kf_q_pos <= write_data;
        ADDR_KF_Q_VEL: kf_q_vel <= write_data;
        ADDR_KF_R: kf_r <= write_data;
        ADDR_KF_P_POS: kf_p_pos <= write_data;
        ADDR_KF_P_VEL: kf_p_vel <= write_data;
        ADDR_NORM_FLOOR: norm_floor <= write_data[16:0];
        ADDR_IRQ_ENABLE: irq_enable <= write_data[4:0];
        ADDR_CSC_DATA0: csc_data0 <= write_data;
        ADDR_CSC_DATA1: csc_data1 <= write_data;
        ADDR_CSC_DATA2: csc_data2 <= write_data;
        ADDR_CSC_DATA3: csc_data3 <= write_data;
        default: ;
      endcase
    end
  end

  // CASCADE ADDRESS
  always_ff @(posedge clk_ctl) begin
    if (rst) begin
      csc_addr <= '0;
    end else if (write_state == WRITE_COMMIT && commit_req && commit_done) begin
      csc_addr <= csc_addr + 9'd1;
    end else if (register_write && write_addr == ADDR_CSC_ADDR) begin
      csc_addr <= write_data[8:0];
    end
  end

  assign csc_word = {csc_data3, csc_data2, csc_data1, csc_data0};
  assign raster_enable = ctrl[1];

  // LEVEL TABLE
  // The table has no reset, and software fills it before the first frame. Each
  // register has its own clock gate in place of a load multiplexer.
  for (genvar k = 0; k < MAX_LEVELS; k++) begin : g_level
    logic row_write;
    logic base_clock;
    logic size_clock;
    logic stride_clock;

    assign row_write = register_write && decoded_table && decoded_row[k];

    fdt_clock_gate u_base_gate (
      .clk         (clk_ctl),
      .enable      (row_write && write_addr[3:2] == 2'd0),
      .test_enable (scan_en),
      .gated_clk   (base_clock)
    );

    fdt_clock_gate u_size_gate (
      .clk         (clk_ctl),
      .enable      (row_write && write_addr[3:2] == 2'd1),
      .test_enable (scan_en),
      .gated_clk   (size_clock)
    );

    fdt_clock_gate u_stride_gate (
      .clk         (clk_ctl),
      .enable      (row_write && write_addr[3:2] == 2'd2),
      .test_enable (scan_en),
      .gated_clk   (stride_clock)
    );

    logic [27:0] base;
    logic [11:0] width;
    logic [11:0] height;
    logic [11:0] stride;

    always_ff @(posedge base_clock) begin
      base <= write_data[31:4];
    end

    always_ff @(posedge size_clock) begin
      width <= write_data[11:0];
      height <= write_data[27:16];
    end

    always_ff @(posedge stride_clock) begin
      stride <= write_data[15:4];
    end

    assign table_base[k] = base;
    assign table_width[k] = width;
    assign table_height[k] = height;
    assign table_stride[k] = stride;
  end

  always_comb begin
    level_base = table_base[0];
    level_width = table_width[0];
    level_height = table_height[0];
    level_stride = table_stride[0];
    for (int k = 1; k < MAX_LEVELS; k++) begin
      if (level_select == 5'(k)) begin
        level_base = table_base[k];
        level_width = table_width[k];
        level_height = table_height[k];
        level_stride = table_stride[k];
      end
    end
  end

  // DOORBELL
  // A doorbell that arrives while the core still acknowledges the previous
  // one waits, so that the acknowledge can fall before the next request.
  logic doorbell_write;
  logic pending_after;
  logic waiting_after;

  assign doorbell_write = register_write && (write_addr == ADDR_DOORBELL) && write_data[0];

  always_comb begin
    pending_after = start_pending && !start_ack;
    waiting_after = waiting;
    if (waiting && !start_ack) begin
      pending_after = 1'b1;
      waiting_after = 1'b0;
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (rst || core_in_reset) begin
      start_pending <= 1'b0;
      waiting <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= 1'b0;
      start_pending <= pending_after;
      waiting <= waiting_after;
      if (doorbell_write && ctrl[0]) begin
        if (pending_after || waiting_after) begin
          overrun <= 1'b1;
        end else if (start_ack) begin
          waiting <= 1'b1;
        end else begin
          start_pending <= 1'b1;
        end
      end
    end
  end

  // INTERRUPTS
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  assign irq_set = {overrun, event_track_overflow, event_group_overflow, event_bus_error, event_frame_done};
  assign irq_clear = (register_write && write_addr == ADDR_IRQ_STATUS) ? write_data[4:0] : 5'd0;

  always_ff @(posedge clk_ctl) begin
    if (rst) begin
      irq_status <= '0;
      ctl_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      ctl_irq <= |(irq_status & irq_enable);
    end
  end

  // READ CHANNEL
  logic [27:0] read_row_base;
  logic [11:0] read_row_width;
  logic [11:0] read_row_height;
  logic [11:0] read_row_stride;

  always_comb begin
    read_row_base = table_base[0];
    read_row_width = table_width[0];
    read_row_height = table_height[0];
    read_row_stride = table_stride[0];
    for (int k = 1; k < MAX_LEVELS; k++) begin
      if (read_table_row == 6'(k)) begin
        read_row_base = table_base[k];
        read_row_width = table_width[k];
        read_row_height = table_height[k];
        read_row_stride = table_stride[k];
      end
    end
  end

  logic [31:0] read_value;
  logic        read_known;
  logic [31:0] status_word;

  assign status_word = {9'd0, live_count, last_tag, 5'd0, core_in_reset, start_pending | waiting, core_busy};

  // The read address is registered, and the data follows one cycle later.

  always_comb begin
    read_known = 1'b1;
    read_value = 32'd0;
    case (read_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, ctrl};
      ADDR_DOORBELL: read_value = 32'd0;
      ADDR_STATUS: read_value = status_word;
      ADDR_IRQ_STATUS: read_value = {27'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      ADDR_PYRAMID: read_value = {27'd0, pyramid};
      ADDR_RASTER_QUOTA: read_value = raster_quota;
      ADDR_TRACK_CFG: read_value = {8'd0, track_cfg[19:12], 4'd0, track_cfg[11:0]};
      ADDR_KF_Q_POS: read_value = kf_q_pos;
      ADDR_KF_Q_VEL: read_value = kf_q_vel;
      ADDR_KF_R: read_value = kf_r;
      ADDR_KF_P_POS: read_value = kf_p_pos;
      ADDR_KF_P_VEL: read_value = kf_p_vel;
      ADDR_NORM_FLOOR: read_value = {15'd0, norm_floor};
      ADDR_FRAME_STATS: read_value = frame_stats;
      ADDR_PERF_CYCLES: read_value = perf_cycles;
      ADDR_PERF_SLOTS: read_value = perf_slots;
      ADDR_CSC_ADDR: read_value = {23'd0, csc_addr};
      ADDR_CSC_DATA0, ADDR_CSC_DATA1, ADDR_CSC_DATA2, ADDR_CSC_DATA3: read_value = 32'd0;
      default: begin
        read_known = read_is_table;
        if (read_is_table) begin
          case (read_addr[3:2])
            2'd0: read_value = {read_row_base, 4'd0};
            2'd1: read_value = {4'd0, read_row_height, 4'd0, read_row_width};
            default: read_value = {16'd0, read_row_stride, 4'd0};
          endcase
        end
      end
    endcase
  end

  always_ff @(posedge clk_ctl) begin
    if (rst) begin
      ctl_arready <= 1'b0;
      ctl_rvalid <= 1'b0;
      ctl_rresp <= RESP_OKAY;
      read_decode <= 1'b0;
    end else begin
      read_decode <= ctl_arvalid && ctl_arready;
      if (ctl_arvalid && ctl_arready) begin
        ctl_arready <= 1'b0;
      end else if (read_decode) begin
        ctl_rvalid <= 1'b1;
        ctl_rresp <= read_known ? RESP_OKAY : RESP_SLVERR;
      end else if (ctl_rvalid && ctl_rready) begin
        ctl_rvalid <= 1'b0;
        ctl_arready <= 1'b1;
      end else if (!ctl_rvalid) begin
        ctl_arready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_arvalid && ctl_arready) begin
      read_addr <= ctl_araddr;
    end
    if (read_decode) begin
      ctl_rdata <= read_value;
    end
  end

endmodule
