// Site loader. Descriptors pass the port register and a two-entry skid buffer, and
// every stored one is written into the site SRAM of its list's half. We count the
// stored descriptors of each list, mark the list bad when a 513th arrives and drop
// the rest of it up to the marker. A list's first descriptor waits until the
// dispatcher reports its half free.
module cdm_site_load (
  input  logic             clk,
  input  logic             rst,
  input  logic             site_valid,
  input  logic             site_last,
  input  logic [63:0]      site_data,
  output logic             site_ready,
  input  logic [1:0]       half_free,
  output logic             list_done,
  output logic             list_bad,
  output logic [9:0]       list_count,
  output logic             error_pulse,
  input  logic [3:0]       rd_ce,
  input  logic [7:0]       rd_addr,
  output logic [3:0][63:0] rd_data
);

  // port registers
  logic        port_valid;
  logic        port_last;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= site_valid & site_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_last <= site_last;
    port_data <= site_data;
  end

  // skid buffer
  logic [1:0]       skid_count;
  logic [1:0][64:0] skid_entry;
  logic             head_valid;
  logic             head_last;
  logic [63:0]      head_data;
  logic             consume;
  logic             from_skid;
  logic             push;
  logic [1:0]       count_after_pop;
  logic [1:0]       skid_count_next;

  assign head_valid = (skid_count != 2'd0) | port_valid;
  assign {head_last, head_data} = (skid_count != 2'd0) ? skid_entry[0] : {port_last, port_data};

  assign from_skid = consume & (skid_count != 2'd0);
  assign push = port_valid & ~(consume & (skid_count == 2'd0));
  assign count_after_pop = skid_count - {1'b0, from_skid};
  assign skid_count_next = count_after_pop + {1'b0, push};

  always_ff @(posedge clk) begin
    if (from_skid) begin
      skid_entry[0] <= skid_entry[1];
    end
    if (push) begin
      skid_entry[count_after_pop[0]] <= {port_last, port_data};
    end
  end

  // The sender may still have one descriptor in flight when it sees ready low, and the
  // port register holds another, so ready is only given while the buffer is empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      site_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      site_ready <= (skid_count_next == 2'd0);
    end
  end

  // list state
  logic       half;
  logic       list_start;
  logic       discard;
  logic [9:0] stored;
  logic       null_site;
  logic       store;
  logic       overflow;
  logic       ending;

  assign consume = head_valid & ~(list_start & ~half_free[half]);
  assign null_site = head_data[48];
  assign store = consume & ~discard & ~null_site & ~stored[9];
  assign overflow = consume & ~discard & ~null_site & stored[9];
  assign ending = consume & head_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 1'b0;
      list_start <= 1'b1;
      discard <= 1'b0;
      stored <= 10'd0;
    end else if (consume) begin
      list_start <= head_last;
      if (head_last) begin
        half <= ~half;
        discard <= 1'b0;
        stored <= 10'd0;
      end else begin
        if (overflow) begin
          discard <= 1'b1;
        end
        if (store) begin
          stored <= stored + 10'd1;
        end
      end
    end
  end

  // list end report
  always_ff @(posedge clk) begin
    if (rst) begin
      list_done <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      list_done <= ending;
      error_pulse <= ending & (discard | overflow);
    end
  end

  always_ff @(posedge clk) begin
    if (ending) begin
      list_bad <= discard | overflow;
      list_count <= stored + {9'd0, store};
    end
  end

  // write register
  logic        write_enable;
  logic [1:0]  write_sram;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_sram <= {half, stored[0]};
      write_addr <= stored[8:1];
      write_data <= head_data;
    end
  end

  // site SRAMs
  logic [3:0]      sram_ce;
  logic [3:0]      sram_we;
  logic [3:0][7:0] sram_addr;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sram_we[i] = write_enable & (write_sram == i[1:0]);
      sram_ce[i] = sram_we[i] | rd_ce[i];
      sram_addr[i] = sram_we[i] ? write_addr : rd_addr;
    end
  end

  cdm_sram_256x64 u_sram_0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (write_data),
    .rdata (rd_data[0])
  );

  cdm_sram_256x64 u_sram_1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (write_data),
    .rdata (rd_data[1])
  );

  cdm_sram_256x64 u_sram_2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (write_data),
    .rdata (rd_data[2])
  );

  cdm_sram_256x64 u_sram_3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (write_data),
    .rdata (rd_data[3])
  );

endmodule
