// Top-level types
package fec_top_pkg;

  // traceback job, written by the scheduler
  typedef struct packed {
    logic [8:0] col;
    logic [6:0] pos;
    logic [6:0] reads;
    logic       final_tb;
    logic       half;
    logic       step0;
    logic [3:0] beats;
    logic       group;
    logic       odd;
    logic       first;
    logic [4:0] last_bits;
    logic [3:0] tag;
    logic       pid;
  } tb_job_t;

  // output part of a traceback job
  typedef struct packed {
    logic [3:0] beats;
    logic       group;
    logic       odd;
    logic       first;
    logic       final_tb;
    logic [4:0] last_bits;
    logic [3:0] tag;
    logic       pid;
  } tb_out_t;

  // symbols of one Viterbi item
  typedef struct packed {
    logic        stream;
    logic        first;
    logic        init;
    logic [47:0] sym;
  } vit_item_t;

  // tag of a column read
  typedef struct packed {
    logic       valid;
    logic       readback;
    logic       stream;
    logic       first;
    logic       half;
    logic       decode;
    logic       last;
    logic       step0;
    logic [6:0] pos;
    logic       slot;
  } rd_tag_t;

endpackage
