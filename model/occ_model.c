/* Basella-OCC reference model */
#include "occ_model.h"

#include <stdio.h>
#include <string.h>

static uint32_t min_u32(uint32_t a, uint32_t b) { return a < b ? a : b; }
static uint32_t max_u32(uint32_t a, uint32_t b) { return a > b ? a : b; }
static unsigned ring(long edge) { return (unsigned)(edge & (OCC_RING - 1)); }

/* pin words */

void occ_pack_header(const struct occ_header *h, uint64_t *lo, uint32_t *hi)
{
    uint64_t word_lo = 0;
    uint64_t word_hi = 0;

    word_lo |= (uint64_t)(h->slot & 0x3FF);
    word_lo |= (uint64_t)(h->sender & 0x1FF) << 10;
    word_lo |= (uint64_t)(h->offset & OCC_BYTES_MASK) << 19;
    word_lo |= (uint64_t)(h->count & 0x3FFF) << 43;
    /* length [80:57] straddles the two words */
    word_lo |= (uint64_t)(h->length & 0x7F) << 57;
    word_hi |= (uint64_t)((h->length & OCC_BYTES_MASK) >> 7);
    word_hi |= (uint64_t)(h->depth & 0xFFF) << 17;
    *lo = word_lo;
    *hi = (uint32_t)word_hi;
}

struct occ_header occ_unpack_header(uint64_t lo, uint32_t hi)
{
    struct occ_header h;

    h.slot = (unsigned)(lo & 0x3FF);
    h.sender = (unsigned)((lo >> 10) & 0x1FF);
    h.offset = (uint32_t)((lo >> 19) & OCC_BYTES_MASK);
    h.count = (unsigned)((lo >> 43) & 0x3FFF);
    h.length = (uint32_t)((lo >> 57) & 0x7F) | ((uint32_t)(hi & 0x1FFFF) << 7);
    h.depth = (unsigned)((hi >> 17) & 0xFFF);
    return h;
}

uint64_t occ_pack_hostword(const struct occ_hostword *w)
{
    uint64_t data = 0;

    data |= (uint64_t)(w->open ? 1 : 0);
    data |= (uint64_t)(w->slot & 0x3FF) << 1;
    data |= (uint64_t)(w->sender & 0x1FF) << 11;
    data |= (uint64_t)(w->length & OCC_BYTES_MASK) << 20;
    return data;
}

struct occ_hostword occ_unpack_hostword(uint64_t data)
{
    struct occ_hostword w;

    w.open = data & 1;
    w.slot = (unsigned)((data >> 1) & 0x3FF);
    w.sender = (unsigned)((data >> 11) & 0x1FF);
    w.length = (uint32_t)((data >> 20) & OCC_BYTES_MASK);
    return w;
}

uint64_t occ_grant_word(unsigned slot, unsigned sender, uint32_t offset)
{
    return (uint64_t)(slot & 0x3FF) | (uint64_t)(sender & 0x1FF) << 10 |
           (uint64_t)(offset & OCC_BYTES_MASK) << 19;
}

/* degree and filter */

static unsigned degree_of(const struct occ_model *m, uint32_t filter_value)
{
    unsigned depth = (filter_value >> 4) & 0xFFF;
    unsigned degree = 8;

    for (int n = 1; n <= 7; n++)
        if (depth >= m->thresh[n])
            degree--;
    return degree;
}

unsigned occ_degree_now(const struct occ_model *m)
{
    return degree_of(m, m->filter_value);
}

/* arithmetic shift right that rounds towards minus infinity */
static int32_t shift_floor(int32_t value, unsigned shift)
{
    if (value >= 0)
        return value >> shift;
    return -(int32_t)((((uint32_t)-value) + (1u << shift) - 1) >> shift);
}

static void filter_update(struct occ_model *m, unsigned depth)
{
    int32_t target = (int32_t)(depth << 4);
    int32_t step = shift_floor(target - (int32_t)m->filter_value, m->filter_shift);

    m->filter_value = (uint32_t)((int32_t)m->filter_value + step) & 0xFFFF;
}

/* reset */

static void clear_logic(struct occ_model *m)
{
    long edge = m->edge;
    struct occ_stats stats = m->stats;
    bool sync1 = m->rst_sync1;
    bool sync2 = m->rst_sync2;
    bool logic = m->rst_logic;

    memset(m, 0, sizeof *m);
    m->edge = edge;
    m->stats = stats;
    m->rst_sync1 = sync1;
    m->rst_sync2 = sync2;
    m->rst_logic = logic;

    m->grant_enable = true;
    m->window = OCC_WINDOW_RESET;
    m->timeout = OCC_TIMEOUT_RESET;
    m->filter_shift = OCC_FILTER_RESET;
    for (int n = 1; n <= 7; n++)
        m->thresh[n] = OCC_THRESH_STEP * (unsigned)n;
    m->grant_degree = 8;
    for (int r = 0; r < OCC_RING; r++)
        m->sched.pick[r].degree = 8;
    m->sched.credits = OCC_CREDITS_INIT;
}

void occ_init(struct occ_model *m)
{
    memset(m, 0, sizeof *m);
    m->rst_logic = true;
    clear_logic(m);
}

bool occ_in_reset(const struct occ_model *m)
{
    return m->rst_logic;
}

/* sorted list */

static uint32_t remaining_of(const struct occ_entry *e)
{
    return e->length - e->received;
}

static bool entry_dead(const struct occ_entry *e)
{
    return e->closed || e->revoked;
}

static int find_entry(const struct occ_bank *b, unsigned slot, bool gen)
{
    for (int i = 0; i < b->count; i++) {
        const struct occ_entry *e = &b->list[i];
        if (!e->closed && e->slot == slot && e->gen == gen)
            return i;
    }
    return -1;
}

static int find_open_entry(const struct occ_bank *b, unsigned slot)
{
    for (int i = 0; i < b->count; i++)
        if (!b->list[i].closed && b->list[i].slot == slot)
            return i;
    return -1;
}

static struct occ_entry list_remove(struct occ_bank *b, int index)
{
    struct occ_entry e = b->list[index];

    for (int i = index; i < b->count - 1; i++)
        b->list[i] = b->list[i + 1];
    b->count--;
    return e;
}

static void list_insert_at(struct occ_bank *b, int index, const struct occ_entry *e)
{
    for (int i = b->count; i > index; i--)
        b->list[i] = b->list[i - 1];
    b->list[index] = *e;
    b->count++;
}

/* first position whose remaining bytes are strictly greater, among the first limit */
static int sorted_position(const struct occ_bank *b, uint32_t remaining, int limit)
{
    for (int i = 0; i < limit; i++)
        if (remaining_of(&b->list[i]) > remaining)
            return i;
    return limit;
}

static bool holds_message(const struct occ_bank *b, unsigned slot, bool gen)
{
    return b->valid[slot] && b->gen[slot] == gen;
}

/* A message that leaves the list unfinished waits for the refill, but only
   while its slot still holds it. */
static void mark_pending(struct occ_bank *b, const struct occ_entry *e)
{
    if (!e->closed && holds_message(b, e->slot, e->gen))
        b->pending[e->slot] = true;
}

static bool message_complete(const struct occ_entry *e)
{
    return e->received >= e->length;
}

/* candidate insertion, returns true if the candidate took an entry */
static bool try_insert(struct occ_model *m, struct occ_bank *b, const struct occ_entry *cand)
{
    uint32_t remaining = remaining_of(cand);
    int position;

    if (!holds_message(b, cand->slot, cand->gen) || message_complete(cand) ||
        b->revoked[cand->sender])
        return false;

    if (b->count < OCC_SORT_DEPTH) {
        position = sorted_position(b, remaining, b->count);
        list_insert_at(b, position, cand);
    } else if (remaining < remaining_of(&b->list[OCC_SORT_DEPTH - 1])) {
        struct occ_entry displaced = b->list[OCC_SORT_DEPTH - 1];
        b->count--;
        position = sorted_position(b, remaining, b->count);
        list_insert_at(b, position, cand);
        mark_pending(b, &displaced);
        m->stats.displacements++;
    } else {
        return false;
    }
    b->pending[cand->slot] = false;
    if (b->count > m->stats.max_listed)
        m->stats.max_listed = b->count;
    return true;
}

static bool same_message(const struct occ_pick *p, unsigned slot, bool gen)
{
    return p->valid && p->slot == slot && p->gen == gen;
}

/* A message as a read of its slot returns it at the apply edge. The grant
   updates of this edge and the one before are forwarded by slot and
   generation, so they reach the read even where a close or reopen on its
   way kept them out of the memory. */
static struct occ_entry read_message(const struct occ_model *m, unsigned k, unsigned slot, bool gen,
                                     long edge)
{
    const struct occ_bank *b = &m->bank[k];
    const struct occ_pick *before = &m->sched.pick[ring(edge - 3)];
    const struct occ_pick *now = &m->sched.pick[ring(edge - 2)];
    struct occ_entry e;

    memset(&e, 0, sizeof e);
    e.slot = (uint8_t)slot;
    e.gen = gen;
    e.sender = b->sender[slot];
    e.length = b->length[slot];
    e.received = b->fresh_received[slot] ? 0 : b->received[slot];
    e.granted = b->fresh_granted[slot] ? b->open_granted[slot] : b->granted[slot];
    if (same_message(now, k << 8 | slot, gen))
        e.granted = now->offset;
    else if (same_message(before, k << 8 | slot, gen))
        e.granted = before->offset;
    return e;
}

/* message bank, one edge */

static void bank_stage1(struct occ_model *m, unsigned k, long edge)
{
    struct occ_bank *b = &m->bank[k];
    const struct occ_intake_header *h = &m->intake_header[ring(edge)];
    const struct occ_intake_host *w = &m->intake_host[ring(edge)];
    struct occ_stage1 *s1 = &b->stage1[ring(edge + 2)];
    struct occ_refill_read *rf = &b->refill[ring(edge + 2)];

    memset(s1, 0, sizeof *s1);
    memset(rf, 0, sizeof *rf);

    /* header decisions, with the host word of the same edge forwarded */
    if (h->valid && h->bank == k) {
        unsigned slot = h->slot;
        bool open = b->valid[slot];
        bool gen = b->gen[slot];
        bool no_grant = b->no_grant[slot];

        if (w->valid && w->bank == k && w->slot == slot) {
            open = w->open;
            if (w->open) {
                gen = !gen;
                no_grant = w->length <= m->window;
            }
        }
        s1->valid = true;
        s1->slot = (uint8_t)slot;
        s1->gen = gen;
        s1->open = open;
        s1->reads = open && !no_grant;
        s1->sender = h->sender;
        s1->end = h->end;
    }
    if (s1->reads)
        return;

    /* refill read from the pending flops as they stand */
    for (unsigned i = 0; i < OCC_SLOTS; i++) {
        unsigned slot = (b->pointer + i) % OCC_SLOTS;
        if (b->pending[slot]) {
            rf->valid = true;
            rf->slot = (uint8_t)slot;
            rf->gen = b->gen[slot];
            b->pointer = (slot + 1) % OCC_SLOTS;
            m->stats.refill_reads++;
            break;
        }
    }
}

static int bank_host_bits(struct occ_model *m, unsigned k, long edge)
{
    struct occ_bank *b = &m->bank[k];
    const struct occ_intake_host *w = &m->intake_host[ring(edge)];
    struct occ_host_op *op = &b->host_op[ring(edge + 2)];
    unsigned slot;

    memset(op, 0, sizeof *op);
    if (!w->valid || w->bank != k)
        return -1;

    slot = w->slot;
    op->valid = true;
    op->open = w->open;
    op->slot = (uint8_t)slot;
    op->was_open = b->valid[slot];
    b->pending[slot] = false;
    if (!w->open) {
        b->valid[slot] = false;
        return -1;
    }
    b->valid[slot] = true;
    b->gen[slot] = !b->gen[slot];
    b->no_grant[slot] = w->length <= m->window;
    b->fresh_received[slot] = true;
    b->fresh_granted[slot] = true;
    b->length[slot] = w->length;
    b->sender[slot] = w->sender;
    b->open_granted[slot] = min_u32(m->window, w->length);
    return (int)slot;
}

enum header_op { OP_NONE, OP_REMOVE, OP_MOVE, OP_CANDIDATE };

static void bank_apply(struct occ_model *m, unsigned k, long edge, int opened_slot)
{
    struct occ_bank *b = &m->bank[k];
    const struct occ_pick *gu = &m->sched.pick[ring(edge - 2)];
    const struct occ_sender_event *ev = &m->sched.event[ring(edge - 2)];
    const struct occ_host_op *host = &b->host_op[ring(edge)];
    const struct occ_stage1 *s1 = &b->stage1[ring(edge)];
    const struct occ_refill_read *rf = &b->refill[ring(edge)];
    enum header_op op = OP_NONE;
    int hit = -1;
    struct occ_entry cand;
    bool changed = false;

    b->arr_valid = false;
    b->cls_valid = false;
    b->drop_valid = false;

    /* 1. grant update */
    if (gu->valid && gu->slot >> 8 == k) {
        unsigned slot = gu->slot & 0xFF;
        int i = find_entry(b, slot, gu->gen);
        /* The entry takes the offset even with a close on its way, because the
           scheduler's in-flight offsets are gone by the time the close lands. */
        if (i >= 0)
            b->list[i].granted = gu->offset;
        /* an open at this edge wins, so the field stays fresh */
        if (holds_message(b, slot, gu->gen) && (int)slot != opened_slot) {
            b->granted[slot] = gu->offset;
            b->fresh_granted[slot] = false;
        }
    }

    /* 2. lift, then revoke */
    if (ev->lift_valid) {
        b->revoked[ev->lift_sender] = false;
        for (int i = 0; i < b->count; i++)
            if (b->list[i].sender == ev->lift_sender)
                b->list[i].revoked = false;
    }
    if (ev->revoke_valid) {
        b->revoked[ev->revoke_sender] = true;
        for (int i = 0; i < b->count; i++)
            if (b->list[i].sender == ev->revoke_sender)
                b->list[i].revoked = true;
    }

    /* 3. host word */
    if (host->valid && (!host->open || host->was_open)) {
        int i = find_open_entry(b, host->slot);
        if (i >= 0)
            b->list[i].closed = true;
        b->cls_valid = true;
        b->cls_slot = host->slot;
    }

    /* 4. header */
    if (s1->valid && !s1->open) {
        b->drop_valid = true;
        m->drop_count = (m->drop_count + 1) & OCC_COUNTER_MASK;
    } else if (s1->valid) {
        b->arr_valid = true;
        b->arr_slot = s1->slot;
        b->arr_sender = s1->sender;
        b->arr_end = s1->end;
    }
    if (s1->valid && s1->reads) {
        unsigned slot = s1->slot;
        struct occ_entry stored = read_message(m, k, slot, s1->gen, edge);
        uint32_t received = min_u32(max_u32(stored.received, s1->end), stored.length);

        if (holds_message(b, slot, s1->gen) && (int)slot != opened_slot) {
            b->received[slot] = received;
            b->fresh_received[slot] = false;
        }

        hit = find_entry(b, slot, s1->gen);
        if (hit >= 0) {
            struct occ_entry *e = &b->list[hit];
            e->received = min_u32(max_u32(e->received, s1->end), e->length);
            op = message_complete(e) ? OP_REMOVE : OP_MOVE;
        } else {
            cand = stored;
            cand.received = received;
            op = OP_CANDIDATE;
        }
    }

    /* 5a. the header's operation */
    if (op == OP_REMOVE) {
        list_remove(b, hit);
        changed = true;
    } else if (op == OP_MOVE) {
        int target = sorted_position(b, remaining_of(&b->list[hit]), hit);
        struct occ_entry e = list_remove(b, hit);
        list_insert_at(b, target, &e);
        changed = true;
    } else if (op == OP_CANDIDATE) {
        changed = try_insert(m, b, &cand);
        m->stats.header_inserts += changed;
        if (!changed && holds_message(b, cand.slot, cand.gen))
            b->pending[cand.slot] = !message_complete(&cand);
    }

    /* 5b. eviction of the first dead entry */
    if (!changed) {
        for (int i = 0; i < b->count; i++) {
            if (entry_dead(&b->list[i])) {
                struct occ_entry e = list_remove(b, i);
                mark_pending(b, &e);
                m->stats.evictions++;
                changed = true;
                break;
            }
        }
    }

    /* 5c. the refill's candidate */
    if (!changed && rf->valid && b->pending[rf->slot] && holds_message(b, rf->slot, rf->gen)) {
        struct occ_entry refill = read_message(m, k, rf->slot, rf->gen, edge);
        if (try_insert(m, b, &refill))
            m->stats.refill_inserts++;
        else
            b->pending[rf->slot] = !message_complete(&refill);
    }

    /* heads */
    for (int h = 0; h < OCC_HEADS; h++) {
        struct occ_head *hd = &b->head[h];
        memset(hd, 0, sizeof *hd);
        if (h < b->count) {
            const struct occ_entry *e = &b->list[h];
            hd->valid = !entry_dead(e);
            hd->slot = e->slot;
            hd->gen = e->gen;
            hd->sender = e->sender;
            hd->remaining = remaining_of(e);
            hd->received = e->received;
            hd->granted = e->granted;
        }
    }
}

static void bank_clock(struct occ_model *m, unsigned k, long edge)
{
    int opened_slot;

    bank_stage1(m, k, edge);
    opened_slot = bank_host_bits(m, k, edge);
    bank_apply(m, k, edge, opened_slot);
}

/* grant scheduler, one edge */

static int table_find(const struct occ_sched *s, unsigned slot)
{
    for (int i = 0; i < OCC_TABLE; i++)
        if (s->table[i].valid && s->table[i].slot == slot)
            return i;
    return -1;
}

unsigned occ_outstanding_count(const struct occ_model *m)
{
    unsigned count = 0;

    for (int i = 0; i < OCC_TABLE; i++)
        count += m->sched.table[i].valid;
    return count;
}

static struct occ_pick sched_pick(const struct occ_model *m, long edge)
{
    const struct occ_sched *s = &m->sched;
    const struct occ_pick *previous = &s->pick[ring(edge - 1)];
    unsigned degree = degree_of(m, m->filter_history[ring(edge - 6)]);
    unsigned outstanding = occ_outstanding_count(m);
    struct occ_pick p;
    int best = -1;

    memset(&p, 0, sizeof p);
    p.degree = degree;
    if (!m->grant_enable || s->credits == 0)
        return p;

    for (int j = 0; j < OCC_SCHED_SLOTS; j++) {
        const struct occ_sched_slot *sl = &s->slot[j];
        if (!sl->candidate || sl->limit <= sl->granted)
            continue;
        if (same_message(previous, sl->slot, sl->gen) && sl->limit <= previous->offset)
            continue;
        if (sl->position >= degree)
            continue;
        /* at most degree outstanding after the grant */
        if (table_find(s, sl->slot) >= 0 ? outstanding > degree : outstanding >= degree)
            continue;
        if (best < 0 || sl->position < s->slot[best].position)
            best = j;
    }
    if (best >= 0) {
        const struct occ_sched_slot *sl = &s->slot[best];
        uint32_t base = sl->granted;
        /* Count only the bytes this grant adds: the previous pick may already
           have moved the offset past the loaded granted bytes. */
        if (same_message(previous, sl->slot, sl->gen))
            base = max_u32(base, previous->offset);
        p.valid = true;
        p.slot = sl->slot;
        p.gen = sl->gen;
        p.sender = sl->sender;
        p.received = sl->received;
        p.offset = sl->limit;
        p.increment = sl->limit - base;
    }
    return p;
}

static void table_update(struct occ_model *m, long edge, const struct occ_pick *p)
{
    struct occ_sched *s = &m->sched;
    int arrival = -1;
    int closed = -1;
    struct occ_sender_event *ev = &s->event[ring(edge)];
    bool restarted[OCC_TABLE] = {false};
    int expired = -1;

    memset(ev, 0, sizeof *ev);

    /* 1. the pick */
    if (p->valid) {
        int i = table_find(s, p->slot);
        if (i >= 0) {
            s->table[i].granted = p->offset;
        } else {
            for (i = 0; i < OCC_TABLE && s->table[i].valid; i++)
                ;
            s->table[i].valid = true;
            s->table[i].slot = p->slot;
            s->table[i].sender = p->sender;
            s->table[i].received = p->received;
            s->table[i].granted = p->offset;
            s->table[i].timer = 0;
            restarted[i] = true;
        }
    }

    /* 2. arrivals, with the lift */
    for (unsigned k = 0; k < OCC_BANKS; k++) {
        const struct occ_bank *b = &m->bank[k];
        int i;
        if (!b->arr_valid)
            continue;
        i = table_find(s, k << 8 | b->arr_slot);
        if (i >= 0) {
            s->table[i].received = max_u32(s->table[i].received, b->arr_end);
            s->table[i].timer = 0;
            restarted[i] = true;
        }
        if (s->revoked[b->arr_sender]) {
            s->revoked[b->arr_sender] = false;
            ev->lift_valid = true;
            ev->lift_sender = b->arr_sender;
            m->stats.lifts++;
        }
        arrival = (int)(k << 8 | b->arr_slot);
    }

    /* 2b. without an arrival lift, the lowest released record lifts its sender */
    for (unsigned r = 0; r < OCC_SENDERS && !ev->lift_valid; r++) {
        if (s->record[r].held && s->record[r].released) {
            s->revoked[r] = false;
            ev->lift_valid = true;
            ev->lift_sender = (uint16_t)r;
            m->stats.lifts++;
        }
    }

    /* 3. closes */
    for (unsigned k = 0; k < OCC_BANKS; k++) {
        int i;
        if (!m->bank[k].cls_valid)
            continue;
        closed = (int)(k << 8 | m->bank[k].cls_slot);
        i = table_find(s, k << 8 | m->bank[k].cls_slot);
        if (i >= 0)
            s->table[i].valid = false;
    }

    /* 3b. records freed by the lift, released by their message leaving */
    for (unsigned r = 0; r < OCC_SENDERS; r++) {
        struct occ_revocation *rec = &s->record[r];
        if (!rec->held)
            continue;
        if (ev->lift_valid && ev->lift_sender == r)
            memset(rec, 0, sizeof *rec);
        else if ((int)rec->slot == arrival || (int)rec->slot == closed)
            rec->released = true;
    }

    /* 4. completion */
    for (int i = 0; i < OCC_TABLE; i++)
        if (s->table[i].valid && s->table[i].received >= s->table[i].granted)
            s->table[i].valid = false;

    /* 5. timers, one revocation per edge */
    for (int i = 0; i < OCC_TABLE; i++) {
        struct occ_outstanding *t = &s->table[i];
        if (!t->valid || restarted[i])
            continue;
        if (m->timeout != 0 && t->timer == m->timeout) {
            if (expired < 0)
                expired = i;
        } else {
            t->timer = (t->timer + 1) & OCC_BYTES_MASK;
        }
    }

    /* 6. the first expired entry revokes its sender into the sender's record */
    if (expired >= 0) {
        uint16_t sender = s->table[expired].sender;
        s->revoked[sender] = true;
        for (int i = 0; i < OCC_TABLE; i++)
            if (s->table[i].valid && s->table[i].sender == sender)
                s->table[i].valid = false;
        ev->revoke_valid = true;
        ev->revoke_sender = sender;
        m->revoke_count = (m->revoke_count + 1) & OCC_COUNTER_MASK;
        s->record[sender].held = true;
        s->record[sender].slot = s->table[expired].slot;
        s->record[sender].released = false;
    }
}

static void sched_load(struct occ_model *m, long edge)
{
    struct occ_sched *s = &m->sched;
    const struct occ_pick *flight[2] = {&s->pick[ring(edge - 1)], &s->pick[ring(edge - 2)]};

    for (int j = 0; j < OCC_SCHED_SLOTS; j++) {
        const struct occ_head *hd = &m->bank[j / OCC_HEADS].head[j % OCC_HEADS];
        struct occ_sched_slot *sl = &s->slot[j];

        sl->slot = (unsigned)(j / OCC_HEADS) << 8 | hd->slot;
        sl->gen = hd->gen;
        sl->sender = hd->sender;
        sl->remaining = hd->remaining;
        sl->received = hd->received;
        sl->granted = hd->granted;
        for (int f = 0; f < 2; f++)
            if (same_message(flight[f], sl->slot, sl->gen))
                sl->granted = max_u32(sl->granted, flight[f]->offset);
        sl->candidate = hd->valid && !s->revoked[hd->sender];
        sl->limit = hd->received + min_u32(m->window, hd->remaining);
    }

    for (int j = 0; j < OCC_SCHED_SLOTS; j++) {
        struct occ_sched_slot *sl = &s->slot[j];
        sl->position = 0;
        if (!sl->candidate)
            continue;
        for (int i = 0; i < OCC_SCHED_SLOTS; i++) {
            const struct occ_sched_slot *other = &s->slot[i];
            if (i == j || !other->candidate)
                continue;
            if (other->remaining < sl->remaining || (other->remaining == sl->remaining && i < j))
                sl->position++;
        }
    }
}

static void sched_clock(struct occ_model *m, long edge, bool credit_return)
{
    struct occ_sched *s = &m->sched;
    struct occ_pick p = sched_pick(m, edge);
    unsigned credits;

    s->pick[ring(edge)] = p;
    table_update(m, edge, &p);

    credits = s->credits - (p.valid ? 1 : 0) + (credit_return ? 1 : 0);
    s->credits = credits > OCC_CREDITS_MAX ? OCC_CREDITS_MAX : credits;

    if (p.valid) {
        m->grant_count = (m->grant_count + 1) & OCC_COUNTER_MASK;
        m->sender_granted[p.sender] += p.increment;
    }

    sched_load(m, edge);
}

/* top */

static void intake(struct occ_model *m, long edge, const struct occ_pins_in *in)
{
    struct occ_intake_header *h = &m->intake_header[ring(edge + 2)];
    struct occ_intake_host *w = &m->intake_host[ring(edge + 2)];

    memset(h, 0, sizeof *h);
    memset(w, 0, sizeof *w);

    if (in->hdr_valid && m->hdr_ready) {
        struct occ_header hd = occ_unpack_header(in->hdr_lo, in->hdr_hi);
        uint32_t end = hd.offset + hd.count;
        h->valid = true;
        h->bank = hd.slot >> 8;
        h->slot = (uint8_t)(hd.slot & 0xFF);
        h->sender = (uint16_t)hd.sender;
        h->end = end > OCC_BYTES_MASK ? OCC_BYTES_MASK : end;
        m->hdr_count = (m->hdr_count + 1) & OCC_COUNTER_MASK;
        m->sender_received[hd.sender] = (m->sender_received[hd.sender] + hd.count) & OCC_BYTES_MASK;
        m->sender_stamp[hd.sender] = m->cycle_count;
        filter_update(m, hd.depth);
    }
    if (in->hqm_valid && m->hqm_ready) {
        struct occ_hostword hw = occ_unpack_hostword(in->hqm_data);
        w->valid = true;
        w->bank = hw.slot >> 8;
        w->open = hw.open;
        w->slot = (uint8_t)(hw.slot & 0xFF);
        w->sender = (uint16_t)hw.sender;
        w->length = hw.length;
    }
    m->filter_history[ring(edge)] = m->filter_value;
}

void occ_outputs(const struct occ_model *m, struct occ_pins_out *out)
{
    out->grant_valid = m->grant_valid;
    out->grant_data = m->grant_data;
    out->hdr_ready = m->hdr_ready;
    out->hqm_ready = m->hqm_ready;
    out->degree = m->grant_degree;
}

void occ_step(struct occ_model *m, const struct occ_pins_in *in, struct occ_pins_out *out)
{
    long edge = m->edge;
    bool in_reset = m->rst_logic;

    /* two synchronizer stages and one fan-out stage before the logic */
    m->rst_logic = !m->rst_sync2;
    m->rst_sync2 = m->rst_sync1;
    m->rst_sync1 = in->rst_n;

    if (in_reset) {
        clear_logic(m);
    } else {
        const struct occ_pick *previous = &m->sched.pick[ring(edge - 1)];
        bool credit_return = m->credit_sched;

        m->grant_valid = previous->valid;
        m->grant_data = previous->valid ? occ_grant_word(previous->slot, previous->sender, previous->offset) : 0;
        m->grant_degree = previous->degree;

        sched_clock(m, edge, credit_return);
        for (unsigned k = 0; k < OCC_BANKS; k++)
            bank_clock(m, k, edge);
        intake(m, edge, in);

        m->credit_sched = m->credit_pin;
        m->credit_pin = in->grant_credit;
        /* The ready pins drop one edge ahead of the clear, so nothing is
           taken at the clearing edge. */
        m->hdr_ready = !m->rst_logic;
        m->hqm_ready = !m->rst_logic;
        m->cycle_count++;
    }

    m->edge = edge + 1;
    if (out)
        occ_outputs(m, out);
}

/* register file */

uint32_t occ_reg_read(const struct occ_model *m, unsigned addr)
{
    unsigned sel = m->sender_sel;

    switch (addr) {
    case OCC_REG_ID:
        return OCC_ID_VALUE;
    case OCC_REG_CTRL:
        return m->grant_enable;
    case OCC_REG_WINDOW:
        return m->window;
    case OCC_REG_TIMEOUT:
        return m->timeout;
    case OCC_REG_FILTER:
        return m->filter_shift;
    case OCC_REG_DEGREE:
        return occ_degree_now(m) | ((m->filter_value >> 4) & 0xFFF) << 16;
    case OCC_REG_STATUS:
        return occ_outstanding_count(m) | m->sched.credits << 8;
    case OCC_REG_HDR_COUNT:
        return m->hdr_count;
    case OCC_REG_DROP_COUNT:
        return m->drop_count;
    case OCC_REG_GRANT_COUNT:
        return m->grant_count;
    case OCC_REG_REVOKE_COUNT:
        return m->revoke_count;
    case OCC_REG_SENDER_SEL:
        return sel;
    case OCC_REG_SENDER_GRANTED:
        return m->sender_granted[sel] & OCC_COUNTER_MASK;
    case OCC_REG_SENDER_RECEIVED:
        return m->sender_received[sel] & OCC_BYTES_MASK;
    case OCC_REG_SENDER_LAST:
        return (m->sender_stamp[sel] >> 10) & 0xFF;
    default:
        if (addr >= OCC_REG_THRESH1 && addr <= OCC_REG_THRESH7)
            return m->thresh[addr - OCC_REG_THRESH1 + 1];
        return 0;
    }
}

void occ_reg_write(struct occ_model *m, unsigned addr, uint32_t data)
{
    switch (addr) {
    case OCC_REG_CTRL:
        m->grant_enable = data & 1;
        break;
    case OCC_REG_WINDOW:
        m->window = data & OCC_BYTES_MASK;
        break;
    case OCC_REG_TIMEOUT:
        m->timeout = data & OCC_BYTES_MASK;
        break;
    case OCC_REG_FILTER:
        m->filter_shift = data & 7;
        break;
    case OCC_REG_SENDER_SEL:
        m->sender_sel = data & 0x1FF;
        break;
    default:
        if (addr >= OCC_REG_THRESH1 && addr <= OCC_REG_THRESH7)
            m->thresh[addr - OCC_REG_THRESH1 + 1] = data & 0xFFF;
        break;
    }
}

/* helpers */

const struct occ_pick *occ_last_pick(const struct occ_model *m)
{
    return &m->sched.pick[ring(m->edge - 1)];
}

/* Structural checks of the model's own state. Returns NULL when they hold. */
const char *occ_check(const struct occ_model *m)
{
    static char message[160];

    for (unsigned k = 0; k < OCC_BANKS; k++) {
        const struct occ_bank *b = &m->bank[k];
        for (int i = 0; i < b->count; i++) {
            const struct occ_entry *e = &b->list[i];
            if (i > 0 && remaining_of(&b->list[i - 1]) > remaining_of(e)) {
                snprintf(message, sizeof message, "bank %u list out of order at %d", k, i);
                return message;
            }
            if (e->received > e->length) {
                snprintf(message, sizeof message, "bank %u entry %d received past length", k, i);
                return message;
            }
            if (e->closed)
                continue;
            for (int j = i + 1; j < b->count; j++) {
                if (!b->list[j].closed && b->list[j].slot == e->slot) {
                    snprintf(message, sizeof message, "bank %u slot %u listed twice", k, e->slot);
                    return message;
                }
            }
            if (holds_message(b, e->slot, e->gen) && b->pending[e->slot]) {
                snprintf(message, sizeof message, "bank %u slot %u listed and pending", k, e->slot);
                return message;
            }
        }
        for (unsigned s = 0; s < OCC_SLOTS; s++) {
            if (b->pending[s] && (!b->valid[s] || b->no_grant[s])) {
                snprintf(message, sizeof message, "bank %u slot %u pending without need", k, s);
                return message;
            }
        }
    }
    for (unsigned r = 0; r < OCC_SENDERS; r++) {
        const struct occ_revocation *rec = &m->sched.record[r];
        if (rec->held != m->sched.revoked[r]) {
            snprintf(message, sizeof message, "sender %u is %srevoked, but its record is %sheld", r,
                     m->sched.revoked[r] ? "" : "not ", rec->held ? "" : "not ");
            return message;
        }
        if (rec->released && !rec->held) {
            snprintf(message, sizeof message, "record of sender %u released but not held", r);
            return message;
        }
    }
    for (int i = 0; i < OCC_TABLE; i++) {
        for (int j = i + 1; j < OCC_TABLE; j++) {
            if (m->sched.table[i].valid && m->sched.table[j].valid &&
                m->sched.table[i].slot == m->sched.table[j].slot) {
                snprintf(message, sizeof message, "slot %u outstanding twice", m->sched.table[i].slot);
                return message;
            }
        }
    }
    return NULL;
}
