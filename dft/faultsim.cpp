// ---------------------------------------------------------------------------
// faultsim.cpp   Stuck-at fault simulator of the scan capture frame
// ---------------------------------------------------------------------------
//
// Usage: faultsim MODEL FAULTS PATTERNS RESULT THREADS [GOOD]
//
// Values are three-valued and held as a pair of 64-bit words (ones, zeros),
// one bit a pattern. A fault counts as detected where the good and the
// faulty value are both known and differ at an observation point, and as
// possibly detected where the good value is known and the faulty one is not.

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

enum Type { CONST0, CONST1, XSRC, INPUT, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX };

struct Value {
    uint64_t one;
    uint64_t zero;
};

struct Model {
    std::vector<int> type;
    std::vector<int> level;
    std::vector<int> input_index;
    std::vector<int> fanin_start;
    std::vector<int> fanin;
    std::vector<int> fanout_start;
    std::vector<int> fanout;
    std::vector<int> observed;
    std::vector<int> observation_nodes;
    int input_count = 0;
    int max_level = 0;
};

static void fail(const std::string &message)
{
    std::cerr << "faultsim: " << message << std::endl;
    std::exit(1);
}

// ---------------------------------------------------------------------------
// Model file
// ---------------------------------------------------------------------------

static Model read_model(const char *path)
{
    std::ifstream file(path);
    if (!file) fail(std::string("cannot read ") + path);
    Model model;
    std::string word;
    int node_count = 0;
    file >> word >> node_count >> model.input_count;
    if (word != "model" || node_count <= 0) fail("model header missing");
    model.type.resize(node_count);
    model.level.assign(node_count, 0);
    model.input_index.assign(node_count, -1);
    model.fanin_start.resize(node_count + 1);
    model.observed.assign(node_count, -1);
    for (int node = 0; node < node_count; node++) {
        int id, type, count;
        if (!(file >> id >> type >> count) || id != node) fail("node line " + std::to_string(node) + " unreadable");
        model.type[node] = type;
        model.fanin_start[node] = model.fanin.size();
        if (type == INPUT) {
            int index;
            file >> index;
            if (index < 0 || index >= model.input_count) fail("input index out of range");
            model.input_index[node] = index;
        }
        int level = 0;
        for (int k = 0; k < count; k++) {
            int source;
            file >> source;
            if (source < 0 || source >= node) fail("fanin of node " + std::to_string(node) + " not in order");
            model.fanin.push_back(source);
            level = std::max(level, model.level[source] + 1);
        }
        model.level[node] = level;
        model.max_level = std::max(model.max_level, level);
    }
    model.fanin_start[node_count] = model.fanin.size();
    int observation_count = 0;
    file >> word >> observation_count;
    if (word != "observe") fail("observation list missing");
    for (int k = 0; k < observation_count; k++) {
        int node;
        if (!(file >> node) || node < 0 || node >= node_count) fail("observation node unreadable");
        model.observed[node] = k;
        model.observation_nodes.push_back(node);
    }
    file >> word;
    if (word != "end") fail("model file not complete");

    std::vector<int> count(node_count, 0);
    for (int source : model.fanin) count[source]++;
    model.fanout_start.assign(node_count + 1, 0);
    for (int node = 0; node < node_count; node++) model.fanout_start[node + 1] = model.fanout_start[node] + count[node];
    model.fanout.resize(model.fanin.size());
    std::vector<int> fill(model.fanout_start.begin(), model.fanout_start.end() - 1);
    for (int node = 0; node < node_count; node++)
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++)
            model.fanout[fill[model.fanin[k]]++] = node;
    return model;
}

// ---------------------------------------------------------------------------
// Gate evaluation
// ---------------------------------------------------------------------------

template <typename Get>
static Value evaluate(const Model &model, int node, const Value &input, Get get)
{
    const int begin = model.fanin_start[node];
    const int end = model.fanin_start[node + 1];
    Value result{0, 0};
    switch (model.type[node]) {
    case CONST0: result = {0, ~0ULL}; break;
    case CONST1: result = {~0ULL, 0}; break;
    case XSRC: result = {0, 0}; break;
    case INPUT: result = input; break;
    case BUF: result = get(model.fanin[begin]); break;
    case NOT: { Value a = get(model.fanin[begin]); result = {a.zero, a.one}; } break;
    case AND: case NAND: {
        result = {~0ULL, 0};
        for (int k = begin; k < end; k++) { Value a = get(model.fanin[k]); result.one &= a.one; result.zero |= a.zero; }
        if (model.type[node] == NAND) std::swap(result.one, result.zero);
    } break;
    case OR: case NOR: {
        result = {0, ~0ULL};
        for (int k = begin; k < end; k++) { Value a = get(model.fanin[k]); result.one |= a.one; result.zero &= a.zero; }
        if (model.type[node] == NOR) std::swap(result.one, result.zero);
    } break;
    case XOR: case XNOR: {
        result = get(model.fanin[begin]);
        for (int k = begin + 1; k < end; k++) {
            Value b = get(model.fanin[k]);
            Value next{(result.one & b.zero) | (result.zero & b.one), (result.one & b.one) | (result.zero & b.zero)};
            result = next;
        }
        if (model.type[node] == XNOR) std::swap(result.one, result.zero);
    } break;
    case MUX: {
        Value select = get(model.fanin[begin]);
        Value low = get(model.fanin[begin + 1]);
        Value high = get(model.fanin[begin + 2]);
        result.one = (select.zero & low.one) | (select.one & high.one) | (low.one & high.one);
        result.zero = (select.zero & low.zero) | (select.one & high.zero) | (low.zero & high.zero);
    } break;
    default: fail("unknown node type");
    }
    return result;
}

// ---------------------------------------------------------------------------
// Patterns
// ---------------------------------------------------------------------------

static std::vector<std::string> read_patterns(const char *path, int input_count)
{
    std::ifstream file(path);
    if (!file) fail(std::string("cannot read ") + path);
    std::vector<std::string> patterns;
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty()) continue;
        if ((int)line.size() != input_count) fail("pattern " + std::to_string(patterns.size()) + " has the wrong width");
        for (char c : line)
            if (c != '0' && c != '1' && c != 'X') fail("pattern " + std::to_string(patterns.size()) + " has a bad character");
        patterns.push_back(line);
    }
    return patterns;
}

// ---------------------------------------------------------------------------
// Fault propagation
// ---------------------------------------------------------------------------

struct Fault {
    int node;
    int stuck;
    long detected = -1;
    long possible = -1;
};

struct Worker {
    std::vector<Value> faulty;
    std::vector<unsigned> stamp;
    std::vector<std::vector<int>> bucket;
    std::vector<char> queued;
    unsigned current = 0;

    explicit Worker(const Model &model)
        : faulty(model.type.size()), stamp(model.type.size(), 0), bucket(model.max_level + 1),
          queued(model.type.size(), 0) {}

    void simulate(const Model &model, const std::vector<Value> &good, const std::vector<Value> &inputs,
                  uint64_t valid, long base, Fault &fault)
    {
        current++;
        const Value stuck = fault.stuck ? Value{~0ULL, 0} : Value{0, ~0ULL};
        const Value site_good = good[fault.node];
        const uint64_t active = fault.stuck ? (site_good.zero | (~site_good.one & ~site_good.zero))
                                            : (site_good.one | (~site_good.one & ~site_good.zero));
        if (!(active & valid)) return;
        faulty[fault.node] = stuck;
        stamp[fault.node] = current;
        auto get = [&](int node) -> Value { return stamp[node] == current ? faulty[node] : good[node]; };

        uint64_t detected = 0, possible = 0;
        auto observe = [&](int node, const Value &value) {
            if (model.observed[node] < 0) return;
            const Value g = good[node];
            detected |= ((g.one & value.zero) | (g.zero & value.one)) & valid;
            possible |= ((g.one | g.zero) & ~(value.one | value.zero)) & valid;
        };
        observe(fault.node, stuck);

        int lowest = model.max_level + 1, highest = -1;
        auto push_fanout = [&](int node) {
            for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++) {
                int target = model.fanout[k];
                if (queued[target]) continue;
                queued[target] = 1;
                int level = model.level[target];
                bucket[level].push_back(target);
                lowest = std::min(lowest, level);
                highest = std::max(highest, level);
            }
        };
        push_fanout(fault.node);
        for (int level = lowest; level <= highest; level++) {
            auto &list = bucket[level];
            for (size_t i = 0; i < list.size(); i++) {
                int node = list[i];
                queued[node] = 0;
                if (node == fault.node) continue;
                Value value = evaluate(model, node, inputs[node], get);
                const Value g = good[node];
                if (value.one == g.one && value.zero == g.zero) continue;
                faulty[node] = value;
                stamp[node] = current;
                observe(node, value);
                push_fanout(node);
            }
            list.clear();
        }
        if (detected && fault.detected < 0) fault.detected = base + __builtin_ctzll(detected);
        possible &= ~detected;
        if (possible && fault.possible < 0) fault.possible = base + __builtin_ctzll(possible);
    }
};

// ---------------------------------------------------------------------------
// Main
// ---------------------------------------------------------------------------

int main(int argc, char **argv)
{
    if (argc < 6) fail("usage: faultsim MODEL FAULTS PATTERNS RESULT THREADS [GOOD]");
    Model model = read_model(argv[1]);
    const int node_count = model.type.size();

    std::vector<Fault> faults;
    {
        std::ifstream file(argv[2]);
        if (!file) fail(std::string("cannot read ") + argv[2]);
        int node, stuck;
        std::string line;
        while (std::getline(file, line)) {
            if (line.empty()) continue;
            std::istringstream fields(line);
            if (!(fields >> node >> stuck) || node < 0 || node >= node_count || (stuck != 0 && stuck != 1))
                fail("fault line unreadable: " + line);
            Fault fault;
            fault.node = node;
            fault.stuck = stuck;
            faults.push_back(fault);
        }
    }
    std::vector<std::string> patterns = read_patterns(argv[3], model.input_count);
    const int threads = std::atoi(argv[5]);
    if (threads < 1) fail("thread count must be positive");
    FILE *good_file = nullptr;
    if (argc > 6) {
        good_file = std::fopen(argv[6], "w");
        if (!good_file) fail(std::string("cannot write ") + argv[6]);
    }

    std::vector<Worker> workers;
    for (int t = 0; t < threads; t++) workers.emplace_back(model);
    std::vector<Value> good(node_count), inputs(node_count);
    const size_t observation_count = model.observation_nodes.size();

    for (size_t base = 0; base < patterns.size(); base += 64) {
        const size_t width = std::min<size_t>(64, patterns.size() - base);
        const uint64_t valid = width == 64 ? ~0ULL : ((1ULL << width) - 1);
        for (int node = 0; node < node_count; node++) {
            if (model.type[node] != INPUT) continue;
            Value value{0, 0};
            const int index = model.input_index[node];
            for (size_t p = 0; p < width; p++) {
                char c = patterns[base + p][index];
                if (c == '1') value.one |= 1ULL << p;
                else if (c == '0') value.zero |= 1ULL << p;
            }
            inputs[node] = value;
        }
        auto get_good = [&](int node) -> Value { return good[node]; };
        for (int node = 0; node < node_count; node++) good[node] = evaluate(model, node, inputs[node], get_good);

        if (good_file) {
            std::string line(observation_count, 'X');
            for (size_t p = 0; p < width; p++) {
                for (size_t k = 0; k < observation_count; k++) {
                    const Value v = good[model.observation_nodes[k]];
                    line[k] = (v.one >> p) & 1 ? '1' : ((v.zero >> p) & 1 ? '0' : 'X');
                }
                std::fputs(line.c_str(), good_file);
                std::fputc('\n', good_file);
            }
        }

        std::vector<std::thread> pool;
        for (int t = 0; t < threads; t++) {
            pool.emplace_back([&, t]() {
                for (size_t f = t; f < faults.size(); f += threads) {
                    if (faults[f].detected >= 0) continue;
                    workers[t].simulate(model, good, inputs, valid, base, faults[f]);
                }
            });
        }
        for (auto &thread : pool) thread.join();
    }
    if (good_file && std::fclose(good_file) != 0) fail("good values not written");

    FILE *result = std::fopen(argv[4], "w");
    if (!result) fail(std::string("cannot write ") + argv[4]);
    for (const Fault &fault : faults) std::fprintf(result, "%ld %ld\n", fault.detected, fault.possible);
    if (std::fclose(result) != 0) fail("result not written");
    return 0;
}
