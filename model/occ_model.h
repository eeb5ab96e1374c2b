/* Basella-OCC reference model, untimed C, one call per rising edge of clk */
#ifndef OCC_MODEL_H
#define OCC_MODEL_H

#include <stdbool.h>
#include <stdint.h>

/*
 * occ_step() takes the pins sampled at one edge and returns the outputs
 * as they stand just after that edge. The testbench samples those outputs
 * at the next edge, so they belong to the expected line of the next edge.
 *
 * The model holds no timing of the register port. occ_reg_read() returns
 * what a read taken now would return and occ_reg_write() applies a write
 * now. The caller decides at which edge an access lands.
 */

enum {
    OCC_BANKS = 4,
    OCC_SLOTS = 256,
    OCC_SENDERS = 512,
    OCC_SORT_DEPTH = 20,
    OCC_HEADS = 4,
    OCC_SCHED_SLOTS = OCC_BANKS * OCC_HEADS,
    OCC_TABLE = 8,
    OCC_CREDITS_INIT = 16,
    OCC_CREDITS_MAX = 255,
    /* history of recent edges, indexed by edge modulo OCC_RING */
    OCC_RING = 8
};

#define OCC_BYTES_MASK 0xFFFFFFu
#define OCC_COUNTER_MASK 0x7FFFFFFFu

/* register map */
enum {
    OCC_REG_ID = 0x000,
    OCC_REG_CTRL = 0x001,
    OCC_REG_WINDOW = 0x002,
    OCC_REG_TIMEOUT = 0x003,
    OCC_REG_FILTER = 0x004,
    OCC_REG_DEGREE = 0x005,
    OCC_REG_STATUS = 0x006,
    OCC_REG_THRESH1 = 0x008,
    OCC_REG_THRESH7 = 0x00E,
    OCC_REG_HDR_COUNT = 0x010,
    OCC_REG_DROP_COUNT = 0x011,
    OCC_REG_GRANT_COUNT = 0x012,
    OCC_REG_REVOKE_COUNT = 0x013,
    OCC_REG_SENDER_SEL = 0x020,
    OCC_REG_SENDER_GRANTED = 0x021,
    OCC_REG_SENDER_RECEIVED = 0x022,
    OCC_REG_SENDER_LAST = 0x023
};

#define OCC_ID_VALUE 0x4F434301u
#define OCC_ERROR_RESPONSE 0x80000000u
#define OCC_WINDOW_RESET 0x010000u
#define OCC_TIMEOUT_RESET 0x004000u
#define OCC_FILTER_RESET 3u
#define OCC_THRESH_STEP 512u

/* pin words */
struct occ_header {
    unsigned slot;      /* 10 bits, [9:8] is the bank */
    unsigned sender;
    uint32_t offset;
    unsigned count;
    uint32_t length;
    unsigned depth;
};

struct occ_hostword {
    bool open;
    unsigned slot;
    unsigned sender;
    uint32_t length;
};

struct occ_pins_in {
    bool hdr_valid;
    uint64_t hdr_lo;    /* hdr_data[63:0] */
    uint32_t hdr_hi;    /* hdr_data[95:64] */
    bool hqm_valid;
    uint64_t hqm_data;  /* 48 bits */
    bool grant_credit;
    bool rst_n;
    bool reg_rst_n;
};

struct occ_pins_out {
    bool grant_valid;
    uint64_t grant_data;
    bool hdr_ready;
    bool hqm_ready;
    unsigned degree;    /* degree used by the pick behind grant_valid */
};

void occ_pack_header(const struct occ_header *h, uint64_t *lo, uint32_t *hi);
struct occ_header occ_unpack_header(uint64_t lo, uint32_t hi);
uint64_t occ_pack_hostword(const struct occ_hostword *w);
struct occ_hostword occ_unpack_hostword(uint64_t data);
uint64_t occ_grant_word(unsigned slot, unsigned sender, uint32_t offset);

/* message bank */
struct occ_entry {
    uint8_t slot;
    bool gen;
    uint16_t sender;
    uint32_t length;
    uint32_t received;
    uint32_t granted;
    bool closed;
    bool revoked;
};

struct occ_head {
    bool valid;
    uint8_t slot;
    bool gen;
    uint16_t sender;
    uint32_t remaining;
    uint32_t received;
    uint32_t granted;
};

/* stage-1 decision of a header, kept until its apply edge */
struct occ_stage1 {
    bool valid;
    uint8_t slot;
    bool gen;
    bool open;
    bool reads;
    uint16_t sender;
    uint32_t end;
};

struct occ_refill_read {
    bool valid;
    uint8_t slot;
    bool gen;
};

/* host word, kept from its bit update until its apply edge */
struct occ_host_op {
    bool valid;
    bool open;
    uint8_t slot;
    bool was_open;
};

struct occ_bank {
    /* flops beside the memories */
    bool valid[OCC_SLOTS];
    bool gen[OCC_SLOTS];
    bool no_grant[OCC_SLOTS];
    bool fresh_received[OCC_SLOTS];
    bool fresh_granted[OCC_SLOTS];
    bool pending[OCC_SLOTS];
    bool revoked[OCC_SENDERS];
    unsigned pointer;

    /* memories, with the granted bytes of the open read while the field is fresh */
    uint32_t open_granted[OCC_SLOTS];
    uint32_t length[OCC_SLOTS];
    uint16_t sender[OCC_SLOTS];
    uint32_t received[OCC_SLOTS];
    uint32_t granted[OCC_SLOTS];

    /* sorted list */
    struct occ_entry list[OCC_SORT_DEPTH];
    int count;

    /* work in flight, indexed by apply edge */
    struct occ_stage1 stage1[OCC_RING];
    struct occ_refill_read refill[OCC_RING];
    struct occ_host_op host_op[OCC_RING];

    /* registered outputs */
    struct occ_head head[OCC_HEADS];
    bool arr_valid;
    uint8_t arr_slot;
    uint16_t arr_sender;
    uint32_t arr_end;
    bool cls_valid;
    uint8_t cls_slot;
    bool drop_valid;
};

/* grant scheduler */
struct occ_pick {
    bool valid;
    unsigned slot;      /* 10 bits */
    bool gen;
    uint16_t sender;
    uint32_t received;  /* the head's, for the outstanding table */
    uint32_t offset;
    uint32_t increment;
    unsigned degree;    /* degree the pick used, also without a grant */
};

struct occ_sched_slot {
    bool candidate;
    unsigned slot;      /* 10 bits */
    bool gen;
    uint16_t sender;
    uint32_t remaining;
    uint32_t received;
    uint32_t granted;
    uint32_t limit;
    unsigned position;
};

struct occ_outstanding {
    bool valid;
    unsigned slot;      /* 10 bits */
    uint16_t sender;
    uint32_t received;
    uint32_t granted;
    uint32_t timer;
};

struct occ_sender_event {
    bool revoke_valid;
    uint16_t revoke_sender;
    bool lift_valid;
    uint16_t lift_sender;
};

/* revocation record of one sender, held while the sender is revoked */
struct occ_revocation {
    bool held;
    unsigned slot;      /* 10 bits, the silent message */
    bool released;      /* the silent message has left */
};

struct occ_sched {
    struct occ_sched_slot slot[OCC_SCHED_SLOTS];
    struct occ_outstanding table[OCC_TABLE];
    bool revoked[OCC_SENDERS];
    struct occ_revocation record[OCC_SENDERS];  /* indexed by sender */
    unsigned credits;
    struct occ_pick pick[OCC_RING];
    struct occ_sender_event event[OCC_RING];
};

/* accepted words on their way from the intake to stage 1 */
struct occ_intake_header {
    bool valid;
    unsigned bank;
    uint8_t slot;
    uint16_t sender;
    uint32_t end;
};

struct occ_intake_host {
    bool valid;
    unsigned bank;
    bool open;
    uint8_t slot;
    uint16_t sender;
    uint32_t length;
};

/* event counts for the generator's own checks, kept across resets */
struct occ_stats {
    long header_inserts;
    long refill_reads;
    long refill_inserts;
    long evictions;
    long displacements;
    long lifts;
    long max_listed;
};

struct occ_model {
    long edge;
    struct occ_stats stats;

    /* rst_n synchronizer and fan-out stage */
    bool rst_sync1;
    bool rst_sync2;
    bool rst_logic;

    /* pins */
    bool hdr_ready;
    bool hqm_ready;
    bool credit_pin;
    bool credit_sched;
    bool grant_valid;
    uint64_t grant_data;
    unsigned grant_degree;

    /* configuration */
    bool grant_enable;
    uint32_t window;
    uint32_t timeout;
    unsigned filter_shift;
    unsigned thresh[8];     /* THRESH1 to THRESH7 at [1] to [7] */
    unsigned sender_sel;

    /* counters */
    uint32_t hdr_count;
    uint32_t drop_count;
    uint32_t grant_count;
    uint32_t revoke_count;
    uint32_t cycle_count;

    /* queue depth filter, F with four fraction bits */
    uint32_t filter_value;
    uint32_t filter_history[OCC_RING];

    /* per-sender totals */
    uint32_t sender_granted[OCC_SENDERS];
    uint32_t sender_received[OCC_SENDERS];
    uint32_t sender_stamp[OCC_SENDERS];

    struct occ_intake_header intake_header[OCC_RING];
    struct occ_intake_host intake_host[OCC_RING];

    struct occ_bank bank[OCC_BANKS];
    struct occ_sched sched;
};

void occ_init(struct occ_model *m);
void occ_step(struct occ_model *m, const struct occ_pins_in *in, struct occ_pins_out *out);
void occ_outputs(const struct occ_model *m, struct occ_pins_out *out);

uint32_t occ_reg_read(const struct occ_model *m, unsigned addr);
void occ_reg_write(struct occ_model *m, unsigned addr, uint32_t data);

/* helpers for the generator */
bool occ_in_reset(const struct occ_model *m);
unsigned occ_degree_now(const struct occ_model *m);
unsigned occ_outstanding_count(const struct occ_model *m);
const struct occ_pick *occ_last_pick(const struct occ_model *m);
const char *occ_check(const struct occ_model *m);

#endif
