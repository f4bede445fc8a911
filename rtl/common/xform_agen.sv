// Transform store addresses

module xform_agen import xform_pkg::*; (
  input  xf_access_t      access,
  input  logic [1:0]      stage,
  input  logic [5:0]      bfly,
  input  xf_src_t         src,
  input  logic [1:0]      src_region,
  input  logic            src_half,
  input  xf_dst_t         dst,
  input  logic [1:0]      dst_region,
  input  logic            dst_half,
  input  logic [1:0]      job_ref,
  output logic [3:0]      bank_en,
  output logic [3:0][7:0] bank_addr,
  output logic [3:0][1:0] bank_word
);

  logic [5:0]      reversed;
  logic [3:0][7:0] position;
  logic [3:0]      word_en;
  logic [3:0][7:0] word_index;
  logic [1:0]      region;
  logic [3:0][1:0] word_bank;

  // Butterfly positions and stage 3 bin order
  always_comb begin
    reversed = {bfly[1:0], bfly[3:2], bfly[5:4]};
    for (int i = 0; i < 4; i++) begin
      case (stage)
        2'd0:    position[i] = {i[1:0], bfly};
        2'd1:    position[i] = {bfly[5:4], i[1:0], bfly[3:0]};
        2'd2:    position[i] = {bfly[5:2], i[1:0], bfly[1:0]};
        default: position[i] = {bfly, i[1:0]};
      endcase
    end
  end

  // Words of the access
  always_comb begin
    word_en    = 4'b1111;
    word_index = position;
    region     = 2'd0;
    case (access)
      XA_READ: begin
        if (stage == 2'd0) begin
          case (src)
            XS_HALF: begin
              region  = src_region;
              word_en = 4'b1100;
              for (int i = 0; i < 4; i++) begin
                word_index[i] = {src_half, i[0], bfly};
              end
            end
            XS_TOP: begin
              region  = {1'b1, job_ref[1]};
              word_en = 4'b0011;
              for (int i = 0; i < 4; i++) begin
                word_index[i] = {job_ref[0], i[0], bfly};
              end
            end
            default: begin
              region = src_region;
            end
          endcase
        end
      end
      XA_DREAD: begin
        region  = 2'd1;
        word_en = 4'b1100;
        for (int i = 0; i < 4; i++) begin
          word_index[i] = {dst_half, i[0], reversed};
        end
      end
      XA_WRITE: begin
        if (stage == 2'd3) begin
          case (dst)
            XD_NATURAL: begin
              region = dst_region;
              for (int i = 0; i < 4; i++) begin
                word_index[i] = {i[1:0], reversed};
              end
            end
            XD_UPPER, XD_ERROR: begin
              region  = (dst == XD_ERROR) ? 2'd3 : dst_region;
              word_en = 4'b1100;
              for (int i = 0; i < 4; i++) begin
                word_index[i] = {dst_half, i[0], reversed};
              end
            end
            XD_SMEM: begin
              word_en = 4'b0000;
            end
            default: begin
              region = 2'd0;
            end
          endcase
        end
      end
      // History writes of XS_TOP
      default: begin
        region  = {1'b1, job_ref[1]};
        word_en = 4'b1100;
        for (int i = 0; i < 4; i++) begin
          word_index[i] = {job_ref[0], i[0], bfly};
        end
      end
    endcase
  end

  // Route words to banks
  always_comb begin
    bank_en   = '0;
    bank_addr = '0;
    bank_word = '0;
    for (int i = 0; i < 4; i++) begin
      word_bank[i] = xf_bank(word_index[i]);
    end
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4; i++) begin
        if (word_en[i] && word_bank[i] == b[1:0]) begin
          bank_en[b]   = 1'b1;
          bank_addr[b] = xf_addr(region, word_index[i]);
          bank_word[b] = i[1:0];
        end
      end
    end
  end

endmodule
