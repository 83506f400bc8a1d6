#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ace_model.h"

/* ==== RECORD FORMAT ==== */

enum { KIND_BLOCK = 1, KIND_BEAT = 2, KIND_EXPECT = 4, KIND_END = 15 };

#define LANES 2
#define RECORDS_MAX (1 << 15)

static uint32_t record_high(unsigned kind, unsigned lane, unsigned field, unsigned last, unsigned keep)
{
    return (uint32_t)kind << 28 | (uint32_t)lane << 24 | (uint32_t)(field & 7) << 20 | (uint32_t)last << 16 |
           (uint32_t)(keep & 0xFF) << 8;
}

/* ==== RANDOM NUMBERS ==== */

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

static unsigned rng_between(unsigned low, unsigned high)
{
    return low + rng() % (high - low + 1);
}

/* ==== RECORD EVENTS ==== */

/* Counts of the records a packer pushes, by kind, for one block on one level. */
typedef struct {
    unsigned long carry_runs;     /* carry release over a pending 0xFF run */
    unsigned long carry_single;   /* carry release with no run */
    unsigned long byte_runs;      /* byte release over a pending 0xFF run */
    unsigned long tail_runs;      /* flush with a pending 0xFF run */
    unsigned long settle_runs;    /* settled release over a pending 0xFF run */
    unsigned long settle_single;  /* settled release of the cache alone */
} events;

/* The model keeps its coder state private, so the coder is stepped here once more to sort its releases. Its
   totals are held against the model's own statistics for every block. */
static void count_events(const uint8_t *bytes, size_t count, int order, events counts[ACE_LEVELS])
{
    static uint16_t probability[4 << 7];
    int level;

    memset(counts, 0, ACE_LEVELS * sizeof counts[0]);
    for (level = 0; level < ACE_LEVELS; level++) {
        unsigned range = 511, low = 0, partial = 0, partial_bits = 0, cache_full = 0, pending = 0;
        unsigned context = 0, released;
        size_t index;

        for (index = 0; index < (4u << level); index++)
            probability[index] = 2048;
        for (index = 0; index < count; index++) {
            unsigned value = bytes[index];
            unsigned node = context << level | value >> (8 - level);
            unsigned bit = value >> (7 - level) & 1;
            unsigned p5 = probability[node] >> 7 ? probability[node] >> 7 : 1;
            unsigned bound = (range >> 5) * p5;

            released = 0;
            if (bit) {
                low += bound;
                range -= bound;
                probability[node] -= probability[node] >> 5;
            } else {
                range = bound;
                probability[node] += (4096 - probability[node]) >> 5;
            }
            if (low > 511) {
                low &= 511;
                if (partial_bits > 0 && partial != (1u << partial_bits) - 1) {
                    partial++;
                } else {
                    if (pending)
                        counts[level].carry_runs++;
                    else
                        counts[level].carry_single++;
                    released = 1;
                    partial = 0;
                    pending = 0;
                    cache_full = 0;
                }
            }
            while (!(range & 256)) {
                range <<= 1;
                partial = partial << 1 | (low >> 8 & 1);
                low = low << 1 & 511;
                if (++partial_bits == 8) {
                    if (!cache_full) {
                        cache_full = 1;
                    } else if (partial == 0xFF) {
                        pending++;
                    } else {
                        if (pending)
                            counts[level].byte_runs++;
                        released = 1;
                        pending = 0;
                    }
                    partial = 0;
                    partial_bits = 0;
                }
            }

            /* A decision that leaves low + range at or below 512 releases the cache and its run at once, unless
               it released a record already or closes the block, whose flush pushes the tail instead. */
            if (cache_full && !released && low + range <= 512 && index + 1 < count) {
                if (pending)
                    counts[level].settle_runs++;
                else
                    counts[level].settle_single++;
                cache_full = 0;
                pending = 0;
            }
            if (order)
                context = value >> 6;
        }

        /* The packer pushes the cache and its run as one record at the flush and the two flush bytes as
           another, so the flush bits never join the run. */
        if (cache_full && pending)
            counts[level].tail_runs++;
    }
}

static void check_against_model(const uint8_t *bytes, size_t count, int order, const events counts[ACE_LEVELS])
{
    ace_stream streams[ACE_LEVELS];
    ace_statistics statistics;
    unsigned long long releases = 0;
    int level;

    for (level = 0; level < ACE_LEVELS; level++)
        releases += counts[level].carry_runs + counts[level].carry_single;
    memset(streams, 0, sizeof streams);
    ace_statistics_clear();
    ace_encode_block(bytes, count, order, streams);
    ace_statistics_read(&statistics);
    for (level = 0; level < ACE_LEVELS; level++)
        ace_stream_free(&streams[level]);
    if (statistics.carry_releases != releases) {
        fprintf(stderr, "gen_records: %llu carry releases counted, the model has %llu\n", releases,
                statistics.carry_releases);
        exit(1);
    }
}

/* ==== OUTPUT FILE ==== */

static FILE *case_file;
static size_t file_records;
static unsigned block_serial;

static void put_record(uint32_t high, uint64_t data)
{
    fprintf(case_file, "%08x%016llx\n", high, (unsigned long long)data);
    file_records++;
}

static void write_expect(int lane, int level, const ace_stream *stream)
{
    size_t offset;

    for (offset = 0; offset < stream->len; offset += 8) {
        size_t count = stream->len - offset < 8 ? stream->len - offset : 8;
        uint64_t word = 0;
        size_t position;

        for (position = 0; position < count; position++)
            word |= (uint64_t)stream->data[offset + position] << (8 * position);
        put_record(record_high(KIND_EXPECT, (unsigned)lane, (unsigned)level, offset + 8 >= stream->len,
                               (1u << count) - 1),
                   word);
    }
}

/* Full beats with TLAST on the last one, then the model's substreams. */
static void add_block(int lane, int order, const uint8_t *bytes, size_t count)
{
    ace_stream streams[ACE_LEVELS];
    size_t offset;
    int level;

    put_record(record_high(KIND_BLOCK, (unsigned)lane, (unsigned)order, 0, 0), (uint64_t)1 << 32 | block_serial++);
    for (offset = 0; offset < count; offset += 8) {
        size_t used = count - offset < 8 ? count - offset : 8;
        uint64_t word = 0;
        size_t position;

        for (position = 0; position < 8; position++)
            word |= (uint64_t)(position < used ? bytes[offset + position] : (uint8_t)rng()) << (8 * position);
        put_record(record_high(KIND_BEAT, (unsigned)lane, offset == 0, offset + 8 >= count, (1u << used) - 1),
                   word);
    }

    memset(streams, 0, sizeof streams);
    ace_encode_block(bytes, count, order, streams);
    for (level = 0; level < ACE_LEVELS; level++) {
        write_expect(lane, level, &streams[level]);
        ace_stream_free(&streams[level]);
    }
}

/* ==== SEARCH ==== */

/* Random bytes give every level one decision near p = 1/2 per byte, the most coded bits a level can get, and so
   the most carries. A candidate block is kept when it adds a record that a level still lacks, so that every level
   of both lanes ends with at least CARRY_GOAL carry releases and SETTLE_GOAL settled releases over a run. Short
   blocks then add a flush with a pending run on every level, which needs a 0xFF byte in the last few coded bytes.
   A run outlives a decision only while the interval straddles the carry boundary, because a settled decision
   releases it, so carry runs and tail runs both come from stretches that stay across the boundary. */
#define CARRY_GOAL 3
#define SETTLE_GOAL 1
#define TAIL_GOAL 1
#define BLOCK_MIN 600
#define BLOCK_MAX 2400
#define SHORT_MIN 8
#define SHORT_MAX 64
#define CANDIDATES 20000
#define LANE_BYTES_MAX 60000

static uint8_t candidate[BLOCK_MAX];

typedef struct {
    events totals[ACE_LEVELS];
    size_t bytes;
    unsigned blocks;
} lane_state;

/* Adds candidates of the given length range until every level has its goal. Returns 0 if the search ran out. */
static int search(int lane, lane_state *state, uint32_t stream, size_t length_min, size_t length_max,
                  unsigned carry_goal, unsigned settle_goal, unsigned tail_goal)
{
    uint32_t seed;
    int level;

    for (seed = 1; seed <= CANDIDATES; seed++) {
        events counts[ACE_LEVELS];
        size_t count, index;
        int order, useful = 0, short_levels = 0;

        rng_seed(stream << 20 | (uint32_t)lane << 16 | seed);
        count = rng_between(length_min, length_max);
        order = (int)(rng() & 1);
        for (index = 0; index < count; index++)
            candidate[index] = (uint8_t)(rng() >> 24);

        count_events(candidate, count, order, counts);
        for (level = 0; level < ACE_LEVELS; level++) {
            if (state->totals[level].carry_runs < carry_goal && counts[level].carry_runs > 0)
                useful = 1;
            if (state->totals[level].settle_runs < settle_goal && counts[level].settle_runs > 0)
                useful = 1;
            if (state->totals[level].tail_runs < tail_goal && counts[level].tail_runs > 0)
                useful = 1;
        }
        if (!useful)
            continue;
        if (state->bytes + count > LANE_BYTES_MAX)
            return 0;

        check_against_model(candidate, count, order, counts);
        add_block(lane, order, candidate, count);
        state->bytes += count;
        state->blocks++;
        for (level = 0; level < ACE_LEVELS; level++) {
            state->totals[level].carry_runs += counts[level].carry_runs;
            state->totals[level].carry_single += counts[level].carry_single;
            state->totals[level].byte_runs += counts[level].byte_runs;
            state->totals[level].tail_runs += counts[level].tail_runs;
            state->totals[level].settle_runs += counts[level].settle_runs;
            state->totals[level].settle_single += counts[level].settle_single;
            if (state->totals[level].carry_runs < carry_goal || state->totals[level].settle_runs < settle_goal ||
                state->totals[level].tail_runs < tail_goal)
                short_levels++;
        }
        if (short_levels == 0)
            return 1;
    }
    return 0;
}

int main(int argc, char **argv)
{
    lane_state lanes[LANES];
    int lane, level;
    FILE *counts_file;

    if (argc != 3) {
        fprintf(stderr, "usage: gen_records CASE.hex EVENTS.txt\n");
        return 1;
    }
    case_file = fopen(argv[1], "w");
    if (!case_file) {
        perror(argv[1]);
        return 1;
    }
    fprintf(case_file, "// Generated by gen_records.c from the C model. Do not edit.\n");
    memset(lanes, 0, sizeof lanes);

    for (lane = 0; lane < LANES; lane++) {
        if (!search(lane, &lanes[lane], 1, BLOCK_MIN, BLOCK_MAX, CARRY_GOAL, SETTLE_GOAL, 0) ||
            !search(lane, &lanes[lane], 2, SHORT_MIN, SHORT_MAX, 0, 0, TAIL_GOAL)) {
            fprintf(stderr, "gen_records: lane %d short of its goals after %zu bytes\n", lane, lanes[lane].bytes);
            return 1;
        }
    }
    put_record((uint32_t)KIND_END << 28, 0);
    fclose(case_file);

    if (file_records >= RECORDS_MAX) {
        fprintf(stderr, "gen_records: %zu records, the bench holds %d\n", file_records, RECORDS_MAX);
        return 1;
    }

    counts_file = fopen(argv[2], "w");
    if (!counts_file) {
        perror(argv[2]);
        return 1;
    }
    for (lane = 0; lane < LANES; lane++) {
        events *totals = lanes[lane].totals;

        printf("lane %d: %u blocks, %zu bytes\n", lane, lanes[lane].blocks, lanes[lane].bytes);
        for (level = 0; level < ACE_LEVELS; level++)
            fprintf(counts_file, "%d %d %lu %lu %lu %lu %lu %lu\n", lane, level, totals[level].carry_runs,
                    totals[level].carry_single, totals[level].byte_runs, totals[level].tail_runs,
                    totals[level].settle_runs, totals[level].settle_single);
    }
    fclose(counts_file);
    printf("%zu records\n", file_records);
    return 0;
}
