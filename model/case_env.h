/* Environment of the test vector generator */
#ifndef CASE_ENV_H
#define CASE_ENV_H

#include <stdbool.h>
#include <stdint.h>
#include <stdio.h>

#include "occ_model.h"

enum {
    MAX_EDGES = 1 << 18,
    MAX_ACCESSES = 512,
    MAX_NOTES = 8192,
    MAX_QUEUE = 256,
    MAX_SHADOWS = 8,
    ALL_SLOTS = OCC_BANKS * OCC_SLOTS,

    /* register port, in clk cycles */
    REG_GAP = 64,           /* an access is done well within this */
    READ_SPAN = 60,         /* a read is taken within this after its start */
    ACCESS_SPAN = 60,       /* and the handshake is over */
    CONFIG_QUIET = 100,     /* idle cycles after a configuration write */
    SHADOW_LATE = 60,       /* latest landing of a write that we allow for */
    SHADOW_SPAN = 400,
    /* A held read of sender state is answered as any read of sender state
       once the port is free: 5 reg_clk cycles (17 clk cycles) for the
       crossings and 8 more for the header's way to the totals and the read
       itself. */
    SENDER_READ_EDGES = 25,

    /* reset lengths */
    RST_MIN = 16,
    REG_RST_MIN = 27,       /* 8 reg_clk cycles of 4.0 ns in 1.2 ns cycles */
    START_RESET = 40
};

struct rng {
    uint64_t state;
};

uint64_t rng_next(struct rng *r);
unsigned rng_range(struct rng *r, unsigned low, unsigned high);
bool rng_chance(struct rng *r, unsigned percent);

enum message_state { MSG_FREE, MSG_OPENING, MSG_OPEN, MSG_CLOSING };

struct message {
    enum message_state state;
    unsigned sender;
    uint32_t length;
    uint32_t sent;          /* bytes below this were sent */
    uint32_t allowed;       /* unscheduled window or last grant seen */
    uint32_t stop_at;       /* the sender goes silent here */
    bool auto_send;         /* the automatic traffic sends its data */
    bool auto_close;        /* the host closes it once sent */
    bool from_pool;         /* opened by the automatic host */
    long close_at;
    long grants;
};

struct traffic {
    bool headers;           /* automatic headers */
    bool full_rate;         /* hdr_valid held high */
    unsigned rate;          /* percent of cycles with a header otherwise */
    unsigned packet_min, packet_max;
    unsigned repeat_percent;
    unsigned depth, depth_jitter;

    bool host;              /* automatic opens and closes */
    unsigned target_open;
    unsigned bank_mask;
    unsigned slot_low, slot_high;
    uint32_t length_min, length_max;
    unsigned small_percent;
    unsigned stall_percent;
    unsigned sender_low, sender_high;
    unsigned close_min, close_max;
    long stall_close;

    unsigned react_min, react_max;
    unsigned credit_min, credit_max;
    bool credit_hold;
};

/* the generator's own account of each slot's messages, by generation */
struct grant_record {
    bool gen;
    uint32_t granted[2];
    uint32_t length[2];
};

struct note {
    long due;
    unsigned slot;
    uint32_t offset;
};

struct access {
    bool write;
    unsigned addr;
    uint32_t wdata;
    uint32_t rdata;         /* a write's is the register before it */
    long earliest;
    long start;
    bool stable;
    bool no_compare;
    bool config;
    long held_until;        /* a held read: not answered before this edge */
    long answer_by;         /* and answered by this one; 0 for other accesses */
};

struct shadow {
    bool active;
    struct occ_model model;
    long apply_edge;
    long until;
    unsigned addr;
    uint32_t data;
};

struct gen {
    char name[32];
    unsigned flags;
    uint32_t window;
    uint32_t timeout;
    FILE *in_file;
    FILE *exp_file;
    const char *dir;

    struct occ_model m;
    struct occ_pins_out out;
    long edge;
    long check_from;
    struct rng rng;

    /* pins the script holds */
    int rst_low;
    int reg_rst_low;
    unsigned reg_clk_step;  /* next reg_clk low phase longer by this, in 0.1 ns */
    unsigned reg_clk_stretch; /* every reg_clk low phase longer by this, in 0.1 ns */
    bool test_mode;         /* rst_n reaches the pins two edges after the model */
    long credit_extra;      /* returns beyond the grants taken */
    long credit_release;    /* held returns to let go of */
    bool pin_rst_n[MAX_EDGES];
    bool pin_reg_rst_n[MAX_EDGES];
    bool pin_credit[MAX_EDGES];
    bool pick_at[MAX_EDGES];

    struct access acc[MAX_ACCESSES];
    int accesses;
    long quiet_until;
    struct shadow shadow[MAX_SHADOWS];

    struct message msg[ALL_SLOTS];
    struct grant_record record[ALL_SLOTS];
    struct occ_hostword host_queue[MAX_QUEUE];
    int host_count;
    struct occ_header hdr_queue[MAX_QUEUE];
    int hdr_count;
    struct note credit_note[MAX_NOTES];
    int credit_notes;
    struct note grant_note[MAX_NOTES];
    int grant_notes;
    struct traffic t;
    bool stamp_exact;       /* no reset since the start, stamps compared exactly */

    /* observations */
    long accepted_headers;
    long grants;
    long header_edge[MAX_EDGES];   /* slot of the header accepted at each edge, or -1 */
    long grant_slot[MAX_EDGES];    /* slot granted on the pins sampled at each edge, or -1 */
    uint32_t grant_offset[MAX_EDGES];
    long degree_grants[9];
};

/* run control */
void gen_begin(struct gen *g, const char *dir, const char *name, unsigned flags,
               uint32_t window, uint32_t timeout, uint64_t seed);
void gen_end(struct gen *g);
void gen_fail(const struct gen *g, const char *fmt, ...) __attribute__((format(printf, 2, 3), noreturn));
void gen_expect(const struct gen *g, bool cond, const char *what);
void run(struct gen *g, long cycles);
void run_to(struct gen *g, long edge);
bool drain(struct gen *g, long limit);

/* pins */
void reset_clk(struct gen *g, int cycles);
void hold_reset(struct gen *g, int cycles);
void hold_reg_reset(struct gen *g, int cycles);
void step_reg_clk(struct gen *g, unsigned tenths);
void stretch_reg_clk(struct gen *g, unsigned tenths);
void set_test_mode(struct gen *g, bool on);

/* register port */
int reg_read(struct gen *g, unsigned addr);
int reg_write(struct gen *g, unsigned addr, uint32_t data);
void reg_wait(struct gen *g);
long reg_next_edge(const struct gen *g);
void reg_read_quiet(struct gen *g, unsigned addr);

/* host and senders */
void open_message(struct gen *g, unsigned slot, unsigned sender, uint32_t length, bool auto_send);
void close_message(struct gen *g, unsigned slot);
void send_header_as(struct gen *g, unsigned slot, unsigned sender, uint32_t offset, unsigned count);
void send_header(struct gen *g, unsigned slot, uint32_t offset, unsigned count);
void send_next(struct gen *g, unsigned slot, unsigned count);
void traffic_default(struct gen *g);
void traffic_off(struct gen *g);
unsigned open_messages(const struct gen *g);
void close_all(struct gen *g);

/* looking ahead */
struct occ_pick peek_pick(const struct gen *g);

#endif
