#define _POSIX_C_SOURCE 200809L

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <unistd.h>

#include "ace_model.h"

#define LANES 2
#define LEVELS ACE_LEVELS
#define QUEUE_MAX 512
#define BINS 14
#define MEAN_BLOCK 2176   /* mean of 8 * (32..512) beats */

extern void (*ace_hook_release)(int level, unsigned run_length);
extern void (*ace_hook_decision)(int level, unsigned shift);
extern void (*ace_hook_flush)(int level, int tail_valid, unsigned tail_length);

static void fail(const char *message, const char *detail)
{
    fprintf(stderr, "qmodel: %s%s%s\n", message, detail ? " " : "", detail ? detail : "");
    exit(2);
}

static void *grow(void *buffer, size_t size)
{
    buffer = realloc(buffer, size);
    if (!buffer)
        fail("out of memory", NULL);
    return buffer;
}

/* ==== TOKENS ==== */

/* One token per input byte. A length of -1 means no record. */
typedef struct {
    int32_t record[LEVELS];
    int32_t tail[LEVELS];
    uint8_t last;
} token;

static token *tokens;
static size_t token_count, token_capacity, token_index;

static const char *bin_names[BINS] = {
    "0", "1", "2", "3", "4", "5", "6", "7", "8-15", "16-31", "32-63", "64-127", "128-255", "256+"};
static unsigned long long histogram[2][LEVELS][BINS];   /* release, tail */
static unsigned longest[2][LEVELS];
static unsigned long long shifts[LEVELS][6];

static int bin_of(unsigned length)
{
    int bin = 8;

    if (length < 8)
        return (int)length;
    while (bin < BINS - 1 && length >= 16u << (bin - 8))
        bin++;
    return bin;
}

static void count_run(int kind, int level, unsigned length)
{
    histogram[kind][level][bin_of(length)]++;
    if (length > longest[kind][level])
        longest[kind][level] = length;
}

static void on_release(int level, unsigned length)
{
    if (tokens[token_index].record[level] >= 0)
        fail("two records of one level in one cycle", NULL);
    tokens[token_index].record[level] = (int32_t)length;
    count_run(0, level, length);
}

static void on_decision(int level, unsigned shift)
{
    shifts[level][shift]++;
    if (level == LEVELS - 1)
        token_index++;
}

static void on_flush(int level, int valid, unsigned length)
{
    tokens[token_count - 1].tail[level] = valid ? (int32_t)length : -1;
    if (valid)
        count_run(1, level, length);
}

static void make_room(size_t count)
{
    if (count > token_capacity) {
        token_capacity = count > 2 * token_capacity ? count : 2 * token_capacity;
        tokens = grow(tokens, token_capacity * sizeof(token));
    }
}

static void encode_tokens(const uint8_t *bytes, size_t count, int order)
{
    ace_stream out[LEVELS];
    size_t index;
    int level;

    make_room(count);
    for (index = 0; index < count; index++) {
        for (level = 0; level < LEVELS; level++) {
            tokens[index].record[level] = -1;
            tokens[index].tail[level] = -1;
        }
        tokens[index].last = index == count - 1;
    }
    token_count = count;
    token_index = 0;

    memset(out, 0, sizeof out);
    ace_encode_block(bytes, count, order, out);
    for (level = 0; level < LEVELS; level++)
        ace_stream_free(&out[level]);
}

/* ==== STREAMS ==== */

/* Generator and byte formulas of tests/cases/gen_cases.c */
static uint32_t rng_state = 1;

static void rng_seed(uint32_t seed)
{
    rng_state = seed * 2654435761u + 0x1234567u;
    if (rng_state == 0)
        rng_state = 1;
}

static uint32_t rng(void)
{
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
}

static uint32_t mix(uint32_t seed, uint32_t index)
{
    uint32_t h = index * 0x9E3779B1u + seed * 0x7F4A7C15u;

    h ^= h >> 15;
    h *= 0x85EBCA77u;
    h ^= h >> 13;
    h *= 0xC2B2AE3Du;
    h ^= h >> 16;
    return h;
}

enum {
    FORMULA_RUNS,
    FORMULA_RANDOM,
    FORMULA_TEXT,
    FORMULA_LETTERS,
    FORMULA_ONES,
    FORMULA_DNA,
    FORMULA_STRADDLE,
    FORMULA_FLOAT32,
    FORMULA_RGB,
    FORMULA_ALTERNATING,
    FORMULA_UTF16
};

static uint8_t formula_byte(unsigned formula, unsigned seed, uint32_t index)
{
    static const uint8_t bases[] = {0x61, 0x63, 0x67, 0x74};
    static const uint8_t float32_one[] = {0x00, 0x00, 0x80, 0x3F};
    static const uint8_t colour[] = {0x33, 0x99, 0xCC};

    switch (formula) {
    case FORMULA_RUNS:
        return (uint8_t)((index & 63) == 63 ? 0x62 + (index >> 6) % 5 : 0x61);
    case FORMULA_RANDOM:
        return (uint8_t)(mix(seed, index) >> 24);
    case FORMULA_ONES:
        return 0xFF;
    case FORMULA_DNA:
        return bases[mix(seed, index) >> 30];
    case FORMULA_FLOAT32:
        return float32_one[index & 3];
    case FORMULA_RGB:
        return colour[index % 3];
    case FORMULA_ALTERNATING:
        return (uint8_t)(index & 1 ? 0xFF : 0x00);
    case FORMULA_UTF16:
        return (uint8_t)(index & 1 ? 0x00 : 0x61 + mix(seed, index >> 1) % 26);
    default:
        return (uint8_t)(0x60 | mix(seed, index) >> 28);
    }
}

/* Order-0 bytes whose bit at each level keeps that level's interval across the carry boundary once it gets there,
   as the bench's straddle case draws them. Bits of a level off the boundary come from the random formula. */
static void fill_straddle(uint8_t *bytes, size_t count, unsigned seed)
{
    static uint16_t probability[LEVELS][1 << (LEVELS - 1)];
    unsigned range[LEVELS], low[LEVELS];
    size_t index;
    int level;

    for (level = 0; level < LEVELS; level++) {
        range[level] = 511;
        low[level] = 0;
        for (index = 0; index < (1u << level); index++)
            probability[level][index] = 2048;
    }
    for (index = 0; index < count; index++) {
        unsigned random = formula_byte(FORMULA_RANDOM, seed, (uint32_t)index);
        unsigned value = 0;

        for (level = 0; level < LEVELS; level++) {
            uint16_t *node = &probability[level][value];
            unsigned p5 = *node >> 7 ? *node >> 7 : 1;
            unsigned bound = (range[level] >> 5) * p5;
            unsigned bit = random >> (7 - level) & 1;

            if (low[level] + range[level] > 512)
                bit = low[level] + bound < 512;
            if (bit) {
                low[level] += bound;
                range[level] -= bound;
                *node -= *node >> 5;
            } else {
                range[level] = bound;
                *node += (4096 - *node) >> 5;
            }
            low[level] &= 511;
            while (!(range[level] & 256)) {
                range[level] <<= 1;
                low[level] = low[level] << 1 & 511;
            }
            value = value << 1 | bit;
        }
        bytes[index] = (uint8_t)value;
    }
}

/* Uniform bytes, one generator shared by both lanes */
static uint64_t splitmix_state = 0x243F6A8885A308D3ull;

static uint64_t splitmix(void)
{
    uint64_t z = (splitmix_state += 0x9E3779B97F4A7C15ull);

    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

typedef struct {
    unsigned formula, seed, beats;
} pattern_block;

/* Head streams: one long block, then four random blocks of 2,048 bytes, the same on both lanes */
typedef struct {
    const char *name;
    unsigned formula;
    size_t bytes;
} head_stream;

static const head_stream head_streams[] = {
    {"letters", FORMULA_LETTERS, 65536},
    {"ones16k", FORMULA_ONES, 16384},
    {"ones64k", FORMULA_ONES, 65536},
    {"dna", FORMULA_DNA, 65536},
    {"straddle", FORMULA_STRADDLE, 16384},
    {"float32", FORMULA_FLOAT32, 65536},
    {"rgb", FORMULA_RGB, 65536},
    {"alternating", FORMULA_ALTERNATING, 65536},
    {"utf16", FORMULA_UTF16, 65536},
};

static const char *stream_name = "workload";
static const char *records_path;
static const head_stream *head;
static size_t lane_bytes, block_size = 2048;
static int active_lanes = LANES, inject_level = -1;
static unsigned inject_length;
static pattern_block *patterns[LANES];
static int pattern_count;

/* Workload blocks as the bench's workload case draws them, seed 11. The text stream draws more with seed 12345. */
static void draw_patterns(int blocks, uint32_t seed)
{
    int block, lane;

    for (lane = 0; lane < LANES; lane++)
        patterns[lane] = grow(NULL, (size_t)(blocks ? blocks : 1) * sizeof(pattern_block));
    rng_seed(seed);
    for (block = 0; block < blocks; block++) {
        unsigned beats = 32 + rng() % (512 - 32 + 1);

        for (lane = 0; lane < LANES; lane++) {
            patterns[lane][block].formula = (block + lane) % 3 == 1 ? FORMULA_RANDOM : FORMULA_TEXT;
            patterns[lane][block].seed = rng() & 0xFF;
            patterns[lane][block].beats = beats;
        }
    }
    pattern_count = blocks;
}

typedef struct {
    token *tokens;
    size_t count, position;
    int next_block;
    size_t produced;
    int done;
} source;

static uint8_t block_bytes[ACE_BLOCK_MAX];

/* Record file: one token a line, record0..7 last tail0..7, all on lane 0 */
static int read_records(source *source)
{
    FILE *file;
    int values[2 * LEVELS + 1], field, level;
    size_t count = 0;

    if (source->next_block++)
        return 0;
    file = fopen(records_path, "r");
    if (!file)
        fail("cannot open", records_path);
    while (fscanf(file, "%d", &values[0]) == 1) {
        for (field = 1; field < 2 * LEVELS + 1; field++)
            if (fscanf(file, "%d", &values[field]) != 1)
                fail("short line in", records_path);
        make_room(count + 1);
        for (level = 0; level < LEVELS; level++) {
            tokens[count].record[level] = values[level];
            tokens[count].tail[level] = values[LEVELS + 1 + level];
        }
        tokens[count].last = (uint8_t)values[LEVELS];
        count++;
    }
    if (!feof(file))
        fail("unreadable field in", records_path);
    fclose(file);
    token_count = count;
    return count > 0;
}

static int next_block(source *source, int lane)
{
    size_t count, index;

    if (lane >= active_lanes)
        return 0;
    if (records_path) {
        if (lane != 0 || !read_records(source))
            return 0;
    } else {
        if (pattern_count) {
            pattern_block *block;

            if (source->next_block >= pattern_count)
                return 0;
            block = &patterns[lane][source->next_block];
            count = (size_t)block->beats * 8;
            for (index = 0; index < count; index++)
                block_bytes[index] = formula_byte(block->formula, block->seed, (uint32_t)index);
        } else if (head) {
            if (source->next_block >= 5)
                return 0;
            count = source->next_block ? 2048 : head->bytes;
            if (head->formula == FORMULA_LETTERS) {
                /* The letters keep the generator of the r34 figures, which differs from the bench's letter case. */
                rng_seed(70 + (uint32_t)source->next_block);
                for (index = 0; index < count; index++)
                    block_bytes[index] = source->next_block ? (uint8_t)(rng() >> 24) : (uint8_t)(0x61 + rng() % 26);
            } else if (head->formula == FORMULA_STRADDLE && !source->next_block) {
                fill_straddle(block_bytes, count, 7);
            } else {
                /* formulas and seeds of the bench's rate cases */
                for (index = 0; index < count; index++)
                    block_bytes[index] = source->next_block ?
                        formula_byte(FORMULA_RANDOM, 7 + (unsigned)source->next_block, (uint32_t)index) :
                        formula_byte(head->formula, 7, (uint32_t)index);
            }
        } else {
            if (source->produced >= lane_bytes)
                return 0;
            count = block_size;
            for (index = 0; index < count; index++)
                block_bytes[index] = (uint8_t)(splitmix() >> 56);
        }
        source->next_block++;
        source->produced += count;
        encode_tokens(block_bytes, count, head ? 0 : lane);

        /* A flush tail of the given run on the first block, for the run length sweep */
        if (inject_level >= 0 && source->next_block == 1) {
            tokens[token_count - 1].tail[inject_level] = (int32_t)inject_length;
            count_run(1, inject_level, inject_length);
        }
    }

    source->tokens = grow(source->tokens, token_count * sizeof(token));
    memcpy(source->tokens, tokens, token_count * sizeof(token));
    source->count = token_count;
    source->position = 0;
    return 1;
}

/* ==== CYCLE MODEL ==== */

static int depth = 4, drain = 1, ideal, list_events, mask_drain;

typedef struct {
    int32_t length;
    uint8_t last;
} record;

typedef struct {
    record queue[QUEUE_MAX];
    int head, count;
    int run_active;
    int32_t run_left;
    int32_t run_end;                /* mask drain: end of the run from the start of the assembly beat */
    int second;                     /* mask drain: the second flush byte is left */
    int fill, buffer_valid;         /* assembly register and one-beat buffer */
    int max_count;
} packer;

typedef struct {
    source source;
    packer packers[LEVELS];
    int out_valid, previous;        /* lane merge */
    int advance, previous_advance;
    int w1_valid, flush_pending;
    token w1, w2;
    long start;                     /* cycle of the first token in W1 */
    unsigned long long bytes, stall_cycles, events;
    unsigned long long stall_requests[LEVELS], backpressure[LEVELS];
    unsigned requesting;            /* levels that requested the stall now in force */
    unsigned event_levels;
    long event_first, event_last;
} lane_state;

static lane_state lanes[LANES];
static int priority;
static FILE *trace;

static void print_event(int lane, lane_state *state)
{
    int level, separator = '=';

    printf("STALL lane=%d levels", lane);
    for (level = 0; level < LEVELS; level++)
        if (state->event_levels >> level & 1) {
            printf("%c%d", separator, level);
            separator = ',';
        }
    printf(" first=%ld last=%ld cycles=%ld\n", state->event_first, state->event_last,
           state->event_last - state->event_first + 1);
}

static void load_w1(lane_state *state, int lane)
{
    source *source = &state->source;

    state->w1_valid = 0;
    if (source->done)
        return;
    if (source->position >= source->count && !next_block(source, lane)) {
        source->done = 1;
        return;
    }
    state->w1 = source->tokens[source->position++];
    state->w1_valid = 1;
}

static void push(packer *packer, int32_t length, int last)
{
    record *entry = &packer->queue[(packer->head + packer->count) % QUEUE_MAX];

    entry->length = length;
    entry->last = (uint8_t)last;
    packer->count++;
}

static int lane_active(const lane_state *state)
{
    int level;

    if (state->w1_valid || state->flush_pending || state->out_valid)
        return 1;
    for (level = 0; level < LEVELS; level++)
        if (state->packers[level].count || state->packers[level].fill || state->packers[level].buffer_valid ||
            state->packers[level].run_active)
            return 1;
    return 0;
}

/* The head record leaves with its first byte, and the drain registers hold the run or the second flush byte. A run
   fills the assembly to its end in one cycle and closes the beat when the buffer is free or taken in that cycle.
   Returns the pop. */
static int step_mask_drain(lane_state *state, packer *packer, int level, int taken)
{
    record *head = &packer->queue[packer->head];
    int leaving = taken == level, pop = 0;

    if (packer->run_active && !packer->second) {
        int free = !packer->buffer_valid || leaving;
        int32_t stop = packer->run_end >= 8 ? 8 : packer->run_end;

        if (stop == 8 && free) {
            packer->fill = 0;
            packer->buffer_valid = 1;
            packer->run_end -= 8;
            packer->run_active = packer->run_end > 0;
        } else {
            if (stop == 8 && packer->fill == 7)
                state->backpressure[level]++;
            packer->fill = stop == 8 ? 7 : stop;
            packer->run_active = stop == 8;
            if (leaving)
                packer->buffer_valid = 0;
        }
        return 0;
    }

    if (packer->run_active || packer->count > 0) {
        int last = packer->run_active;
        int ready = !packer->buffer_valid || (!last && packer->fill != 7);

        if (ready) {
            int close = last || packer->fill == 7;

            packer->fill = close ? 0 : packer->fill + 1;
            if (close)
                packer->buffer_valid = 1;
            else if (leaving)
                packer->buffer_valid = 0;
            if (last) {
                packer->run_active = 0;
                packer->second = 0;
            } else {
                pop = 1;
                packer->second = head->last;
                packer->run_active = head->last || head->length > 0;
                packer->run_end = head->length + packer->fill;
            }
            return pop;
        }
        state->backpressure[level]++;
    }
    if (leaving)
        packer->buffer_valid = 0;
    return 0;
}

static void step_lane(lane_state *state, int lane, long cycle, int out_ready)
{
    int load = !state->out_valid || out_ready;
    int flush_w1 = state->w1_valid && state->w1.last;
    int found = 0, choice = state->previous, taken = -1, stall = 0, ready_bits = 0;
    unsigned requested = state->requesting;
    int step, level;

    /* ROUND ROBIN OVER BUFFERED BEATS */
    for (step = 1; step <= LEVELS; step++) {
        int candidate = (state->previous + step) % LEVELS;

        if (!found && state->packers[candidate].buffer_valid) {
            found = 1;
            choice = candidate;
        }
    }
    if (load && found)
        taken = choice;

    state->requesting = 0;
    for (level = 0; level < LEVELS; level++) {
        packer *packer = &state->packers[level];
        record *head = &packer->queue[packer->head];
        int head_valid = packer->count > 0, record_end = 0, closing = 0, byte_ready;
        int written = 0, pop = 0, pushes = 0, count_next, room;

        if (mask_drain) {
            pop = step_mask_drain(state, packer, level, taken);
            ready_bits |= pop << level;
            goto queue_room;
        }

        /* DRAIN */
        if (head_valid) {
            if (!packer->run_active)
                record_end = !head->last && head->length == 0;
            else
                record_end = head->last;
            closing = head->last && record_end;
        }
        byte_ready = ideal || !packer->buffer_valid || (!closing && packer->fill != 7);
        if (byte_ready)
            ready_bits |= 1 << level;
        if (head_valid && !byte_ready)
            state->backpressure[level]++;
        if (head_valid && byte_ready) {
            written = 1;
            if (packer->run_active && !head->last) {
                int space = ideal ? drain : packer->buffer_valid ? 7 - packer->fill : 8 - packer->fill;

                written = drain;
                if (written > packer->run_left)
                    written = packer->run_left;
                if (written > space)
                    written = space;
                if (written < 1)
                    written = 1;
                record_end = packer->run_left == written;
                closing = 0;
            }
            pop = record_end;
        }

        /* QUEUE ROOM */
    queue_room:
        if (state->advance) {
            if (state->w1_valid && state->w1.record[level] >= 0)
                pushes++;
            if (state->flush_pending)
                pushes += state->w2.tail[level] >= 0 ? 2 : 1;
        }
        count_next = packer->count + pushes - pop;
        if (count_next > depth) {
            fprintf(stderr, "qmodel: queue overflow, lane %d level %d cycle %ld\n", lane, level, cycle);
            exit(2);
        }
        room = (state->advance ? flush_w1 : state->flush_pending) ? 2 : 1;
        if (count_next + room > depth) {
            stall = 1;
            state->stall_requests[level]++;
            state->requesting |= 1u << level;
        }

        /* STAGING */
        if (!ideal && !mask_drain) {
            if (written) {
                int close = closing || packer->fill + written >= 8;

                packer->fill += written;
                if (close) {
                    packer->fill = 0;
                    packer->buffer_valid = 1;
                } else if (taken == level) {
                    packer->buffer_valid = 0;
                }
            } else if (taken == level) {
                packer->buffer_valid = 0;
            }
        }

        /* RUN STATE AND QUEUE */
        if (written && !mask_drain) {
            if (!packer->run_active)
                packer->run_left = head->length;
            else
                packer->run_left -= written;
            packer->run_active = !record_end;
        }
        if (pop) {
            packer->head = (packer->head + 1) % QUEUE_MAX;
            packer->count--;
        }
        if (state->advance) {
            if (state->w1_valid && state->w1.record[level] >= 0)
                push(packer, state->w1.record[level], 0);
            if (state->flush_pending) {
                if (state->w2.tail[level] >= 0)
                    push(packer, state->w2.tail[level], 0);
                push(packer, 0, 1);
            }
        }
        if (packer->count > packer->max_count)
            packer->max_count = packer->count;
    }

    if (trace) {
        fprintf(trace, "%ld %d %d", cycle, lane, state->advance);
        for (level = 0; level < LEVELS; level++)
            fprintf(trace, " %d", state->packers[level].count);
        fprintf(trace, " %02x\n", ready_bits);
    }

    /* LANE MERGE */
    if (load) {
        state->out_valid = found;
        if (found)
            state->previous = choice;
    }

    /* STALL ACCOUNTING */
    /* A stall cycle has advance low while a token waits in W1. */
    if (!state->advance && state->w1_valid) {
        state->stall_cycles++;
        if (state->previous_advance) {
            if (state->events++ && list_events)
                print_event(lane, state);
            state->event_first = cycle;
            state->event_levels = 0;
        }
        state->event_last = cycle;
        state->event_levels |= requested;
    }
    state->previous_advance = state->advance;

    /* CODER PIPELINE */
    if (state->advance && cycle >= state->start) {
        if (state->w1_valid)
            state->bytes++;
        state->flush_pending = flush_w1;
        if (flush_w1)
            state->w2 = state->w1;
        if (state->w1_valid)
            load_w1(state, lane);
    }
    state->advance = !stall;
}

static void run(void)
{
    long cycle;
    int lane;

    for (lane = 0; lane < LANES; lane++) {
        lanes[lane].advance = 1;
        lanes[lane].previous_advance = 1;
        lanes[lane].previous = LEVELS - 1;
    }

    for (cycle = 0;; cycle++) {
        int valid[LANES], ready[LANES], take0 = 0, taken = 0, busy = 0;

        for (lane = 0; lane < LANES; lane++) {
            lane_state *state = &lanes[lane];

            if (cycle == state->start)
                load_w1(state, lane);
            if (cycle < state->start || lane_active(state))
                busy = 1;
        }
        if (!busy)
            break;

        for (lane = 0; lane < LANES; lane++)
            valid[lane] = lanes[lane].out_valid;
        ready[0] = !(valid[1] && priority);
        ready[1] = !(valid[0] && !priority);
        for (lane = 0; lane < LANES; lane++) {
            if (valid[lane] && ready[lane]) {
                taken = 1;
                take0 |= lane == 0;
            }
            step_lane(&lanes[lane], lane, cycle, ready[lane]);
        }
        if (taken)
            priority = take0;
    }

    for (lane = 0; lane < LANES; lane++)
        if (lanes[lane].events && list_events)
            print_event(lane, &lanes[lane]);
}

/* ==== REPORT ==== */

static void print_levels(const char *name, const unsigned long long *values)
{
    int level;

    printf(" %s=", name);
    for (level = 0; level < LEVELS; level++)
        printf("%s%llu", level ? "," : "", values[level]);
}

static void report(void)
{
    unsigned long long bytes = 0, stall_cycles = 0, events = 0;
    unsigned release_max = 0, tail_max = 0;
    int lane, level, kind, bin;
    char drain_name[8];

    for (lane = 0; lane < LANES; lane++) {
        lane_state *state = &lanes[lane];
        unsigned long long max_count[LEVELS];

        for (level = 0; level < LEVELS; level++)
            max_count[level] = (unsigned long long)state->packers[level].max_count;
        printf("LANE lane=%d bytes=%llu stall_cycles=%llu events=%llu", lane, state->bytes, state->stall_cycles,
               state->events);
        print_levels("max_count", max_count);
        print_levels("stall_requests", state->stall_requests);
        print_levels("backpressure", state->backpressure);
        printf("\n");
        bytes += state->bytes;
        stall_cycles += state->stall_cycles;
        events += state->events;
    }

    for (kind = 0; kind < 2; kind++) {
        const char *name = kind ? "tail" : "release";

        printf("HIST %s level", name);
        for (bin = 0; bin < BINS; bin++)
            printf(" %s", bin_names[bin]);
        printf(" max\n");
        for (level = 0; level < LEVELS; level++) {
            printf("HIST %s %d", name, level);
            for (bin = 0; bin < BINS; bin++)
                printf(" %llu", histogram[kind][level][bin]);
            printf(" %u\n", longest[kind][level]);
        }
    }
    for (level = 0; level < LEVELS; level++) {
        printf("SHIFT %d", level);
        for (bin = 0; bin < 6; bin++)
            printf(" %llu", shifts[level][bin]);
        printf("\n");
    }

    for (level = 0; level < LEVELS; level++) {
        if (longest[0][level] > release_max)
            release_max = longest[0][level];
        if (longest[1][level] > tail_max)
            tail_max = longest[1][level];
    }

    snprintf(drain_name, sizeof drain_name, mask_drain ? "mask" : "%d", drain);
    printf("QUEUE stream=%s depth=%d drain=%s staging=%s bytes=%llu stall_cycles=%llu events=%llu per_mb=%.3f "
           "release_max=%u tail_max=%u\n",
           stream_name, depth, drain_name, ideal ? "ideal" : "rtl", bytes, stall_cycles, events,
           bytes ? stall_cycles / (bytes / 1e6) : 0.0, release_max, tail_max);
}

static void usage(void)
{
    fprintf(stderr,
            "usage: qmodel [-s workload|text|random|letters|ones16k|ones64k|dna|straddle|float32|rgb|alternating|utf16]\n"
            "              [-d depth] [-n drain] [-m]\n"
            "              [-l lanes] [-b lane_bytes] [-k block_size] [-j level:length] [-r record_file]\n"
            "              [-t trace_file] [-i] [-e]\n");
    exit(2);
}

static long number(const char *text, long low, long high)
{
    char *end;
    long value = strtol(text, &end, 0);

    if (*text == '\0' || *end != '\0' || value < low || value > high)
        fail("bad number", text);
    return value;
}

int main(int argc, char **argv)
{
    int option;

    while ((option = getopt(argc, argv, "s:d:n:ml:b:k:j:r:t:ie")) != -1) {
        switch (option) {
        case 'm': mask_drain = 1; break;
        case 'l': active_lanes = (int)number(optarg, 1, LANES); break;
        case 'j':
            if (sscanf(optarg, "%d:%u", &inject_level, &inject_length) != 2 || inject_level < 0 ||
                inject_level >= LEVELS || inject_length > 0xFFF0)
                fail("bad run", optarg);
            break;
        case 's': stream_name = optarg; break;
        case 'd': depth = (int)number(optarg, 1, QUEUE_MAX - 2); break;
        case 'n': drain = (int)number(optarg, 1, 8); break;
        case 'b': lane_bytes = (size_t)number(optarg, 0, 1L << 40); break;
        case 'k': block_size = (size_t)number(optarg, 1, ACE_BLOCK_MAX); break;
        case 'r': records_path = optarg; stream_name = "records"; break;
        case 't':
            trace = fopen(optarg, "w");
            if (!trace)
                fail("cannot write", optarg);
            break;
        case 'i': ideal = 1; break;
        case 'e': list_events = 1; break;
        default: usage();
        }
    }
    if (optind != argc)
        usage();

    if (!records_path) {
        size_t index;

        for (index = 0; index < sizeof head_streams / sizeof head_streams[0]; index++)
            if (!strcmp(stream_name, head_streams[index].name))
                head = &head_streams[index];
        if (!strcmp(stream_name, "workload"))
            draw_patterns(10, 11);
        else if (!strcmp(stream_name, "text"))
            draw_patterns((int)(lane_bytes / MEAN_BLOCK), 12345);
        else if (!head && strcmp(stream_name, "random"))
            fail("unknown stream", stream_name);
    }

    ace_hook_release = on_release;
    ace_hook_decision = on_decision;
    ace_hook_flush = on_flush;

    /* First W1 cycles of the sign-off bench's workload run, so that trace cycles match the RTL's own count. */
    lanes[0].start = 44;
    lanes[1].start = 43;

    run();
    report();
    if (trace && fclose(trace))
        fail("cannot finish trace", NULL);
    return 0;
}
