// ============================================================================
// atpg.cpp : stuck-at pattern generation and fault simulation
// ============================================================================
#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using namespace std;
typedef uint64_t u64;

static void fail(const string& message) {
    fprintf(stderr, "atpg: FAIL, %s\n", message.c_str());
    exit(1);
}

// ----------------------------------------------------------------------------
// Three-valued words: a lane is 1 where 'one' is set, 0 where 'zero' is set,
// and unknown where neither is
// ----------------------------------------------------------------------------
struct W {
    u64 one, zero;
};
static const W WX = {0, 0};
static inline W wconst(int value) { return value ? W{~0ULL, 0} : W{0, ~0ULL}; }
static inline bool weq(const W& a, const W& b) { return a.one == b.one && a.zero == b.zero; }

enum { OP_INPUT = 0, OP_ZERO = 8, OP_ONE, OP_NOT, OP_AND, OP_OR, OP_XOR };

struct Type {
    int inputs;
    vector<int8_t> code;
    u64 table[2];       // truth table over up to 7 inputs
    bool bit(int minterm) const { return (table[minterm >> 6] >> (minterm & 63)) & 1; }
};

struct Gate {
    int type, out, level;
    int count;
    int in[7];
};

struct Flop {
    int q, gate, chain, position, polarity, domain;
    int clear, scan_enable, scan_in, data;   // input positions of the capture gate
};

struct Fault {
    int value;
    int kind;            // 0 net, 1 gate input, 2 clock, 3 none
    int net, gate, pin;
    int macro;
    vector<int> frozen;
};

enum { CLASS_DT, CLASS_RE, CLASS_TI, CLASS_MB, CLASS_UD, CLASS_BT, CLASS_SP };
static const char* CLASS_NAME[] = {"DT", "RE", "TI", "MB", "UD", "BT", "SP"};

// faults that the model marks by their place: spare cells, bypass paths, BIST port inputs
enum { SPECIAL_NONE, SPECIAL_SPARE, SPECIAL_ARRAY, SPECIAL_SELECT, SPECIAL_SELECT_ZERO, SPECIAL_PORT };

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------
static int N, G;
static vector<Type> types;
static vector<Gate> gates;
static vector<int> driver;                 // gate driving a net, or -1
static vector<vector<int>> fanout;         // gates reading a net
static vector<int> order;                  // gates by level
static vector<int> netLevel;
static int maxLevel = 0;
static vector<int> constantValue;          // -1 where not constant
static int scanEnable = -1;
static vector<int> freeNets;               // data inputs and the capture domain
static vector<string> freeNames;
static vector<pair<int, int>> sramOut, sramIn;
static vector<pair<int, string>> outputs;
static vector<Flop> flops;
static vector<int> chainLength, chainInverted;
static vector<vector<int>> chainFlops;     // flop index by position
static vector<Fault> faults;
static vector<pair<int, int>> special;      // by fault: kind and macro
static vector<int> resetNets;               // reset inputs, pulsed low by the test setup
static vector<int> sramOutMacro, sramInMacro;  // by net, -1 where none
static vector<int> sramInClass;                 // by net: 1 write data, 2 address, 4 other macro inputs

static inline W evalGate(const Gate& gate, const W* values, int faultPin = -1, int faultValue = 0, u64 faultLanes = 0) {
    W stack[16];
    int top = 0;
    const Type& type = types[gate.type];
    for (int8_t op : type.code) {
        if (op < OP_ZERO) {
            W value = values[gate.in[op]];
            if (op == faultPin) {
                if (faultValue) { value.one |= faultLanes; value.zero &= ~faultLanes; }
                else            { value.zero |= faultLanes; value.one &= ~faultLanes; }
            }
            stack[top++] = value;
        } else if (op == OP_ZERO) stack[top++] = wconst(0);
        else if (op == OP_ONE) stack[top++] = wconst(1);
        else if (op == OP_NOT) { W a = stack[top - 1]; stack[top - 1] = W{a.zero, a.one}; }
        else {
            W b = stack[--top], a = stack[top - 1];
            if (op == OP_AND) stack[top - 1] = W{a.one & b.one, a.zero | b.zero};
            else if (op == OP_OR) stack[top - 1] = W{a.one | b.one, a.zero & b.zero};
            else stack[top - 1] = W{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
        }
    }
    return stack[0];
}

static int evalScalar(const Type& type, int minterm) {
    int stack[16], top = 0;
    for (int8_t op : type.code) {
        if (op < OP_ZERO) stack[top++] = (minterm >> op) & 1;
        else if (op == OP_ZERO) stack[top++] = 0;
        else if (op == OP_ONE) stack[top++] = 1;
        else if (op == OP_NOT) stack[top - 1] ^= 1;
        else {
            int b = stack[--top], a = stack[top - 1];
            stack[top - 1] = op == OP_AND ? (a & b) : op == OP_OR ? (a | b) : (a ^ b);
        }
    }
    return stack[0];
}

static void readModel(const string& path) {
    ifstream in(path);
    if (!in) fail("cannot read " + path);
    string line, word;
    int lineNumber = 0;
    while (getline(in, line)) {
        lineNumber++;
        istringstream fields(line);
        if (!(fields >> word)) continue;
        auto bad = [&]() { fail(path + ":" + to_string(lineNumber) + ": line not read: " + line); };
        if (word == "nets") {
            fields >> N;
            driver.assign(N, -1); fanout.assign(N, {}); constantValue.assign(N, -1);
            sramOutMacro.assign(N, -1); sramInMacro.assign(N, -1); sramInClass.assign(N, 0);
        } else if (word == "types") {
        } else if (word == "type") {
            Type type;
            fields >> type.inputs;
            if (type.inputs > 7) bad();
            string token;
            while (fields >> token) {
                if (token[0] == 'i') type.code.push_back((int8_t)stoi(token.substr(1)));
                else if (token == "0") type.code.push_back(OP_ZERO);
                else if (token == "1") type.code.push_back(OP_ONE);
                else if (token == "!") type.code.push_back(OP_NOT);
                else if (token == "&") type.code.push_back(OP_AND);
                else if (token == "|") type.code.push_back(OP_OR);
                else if (token == "^") type.code.push_back(OP_XOR);
                else bad();
            }
            type.table[0] = type.table[1] = 0;
            for (int minterm = 0; minterm < (1 << type.inputs); minterm++)
                if (evalScalar(type, minterm)) type.table[minterm >> 6] |= 1ULL << (minterm & 63);
            types.push_back(type);
        } else if (word == "gates") {
        } else if (word == "gate") {
            Gate gate;
            fields >> gate.type >> gate.out;
            gate.count = 0;
            int net;
            while (fields >> net) gate.in[gate.count++] = net;
            if (gate.type < 0 || gate.type >= (int)types.size() || types[gate.type].inputs != gate.count) bad();
            if (driver[gate.out] != -1) bad();
            driver[gate.out] = gates.size();
            gates.push_back(gate);
        } else if (word == "const") {
            int net, value; fields >> net >> value; constantValue[net] = value;
        } else if (word == "reset") {
            int net; fields >> net; if (fields.fail()) bad(); resetNets.push_back(net);
        } else if (word == "scan_enable") {
            fields >> scanEnable;
        } else if (word == "free") {
            int net; string name; fields >> net >> name; freeNets.push_back(net); freeNames.push_back(name);
        } else if (word == "sram_out") {
            int net, macro; fields >> net >> macro; sramOut.push_back({net, macro}); sramOutMacro[net] = macro;
        } else if (word == "sram_in") {
            int net, macro, kind; fields >> net >> macro >> kind; sramIn.push_back({net, macro});
            if (fields.fail()) bad();
            if (sramInMacro[net] == -1) sramInMacro[net] = macro;
            sramInClass[net] |= kind;
        } else if (word == "output") {
            int net; string name; fields >> net >> name; outputs.push_back({net, name});
        } else if (word == "flop") {
            Flop flop;
            if (!(fields >> flop.q >> flop.gate >> flop.chain >> flop.position >> flop.polarity >> flop.domain
                  >> flop.clear >> flop.scan_enable >> flop.scan_in >> flop.data)) bad();
            flops.push_back(flop);
        } else if (word == "chain") {
            int number, length, inverted;
            fields >> number >> length >> inverted;
            if (number != (int)chainLength.size()) bad();
            chainLength.push_back(length); chainInverted.push_back(inverted);
        } else if (word == "faults") {
        } else if (word == "special") {
            size_t number; int macro; string kind;
            if (!(fields >> number >> kind >> macro) || number >= faults.size()) bad();
            static const map<string, int> kinds = {{"spare", SPECIAL_SPARE}, {"bist_array", SPECIAL_ARRAY},
                {"bist_select", SPECIAL_SELECT}, {"select_zero", SPECIAL_SELECT_ZERO}, {"bist_port", SPECIAL_PORT}};
            if (!kinds.count(kind)) bad();
            special.resize(faults.size(), {SPECIAL_NONE, -1});
            special[number] = {kinds.at(kind), macro};
        } else if (word == "fault") {
            Fault fault;
            string kind;
            fields >> fault.value >> kind;
            fault.net = fault.gate = fault.pin = fault.macro = -1;
            if (kind == "net") { fault.kind = 0; fields >> fault.net; }
            else if (kind == "in") { fault.kind = 1; fields >> fault.gate >> fault.pin; fault.net = gates[fault.gate].in[fault.pin]; }
            else if (kind == "clock") {
                fault.kind = 2;
                int count; fields >> fault.macro >> count;
                fault.frozen.resize(count);
                for (int& flop : fault.frozen) fields >> flop;
            } else if (kind == "none") fault.kind = 3;
            else bad();
            if (fields.fail()) bad();
            faults.push_back(fault);
        } else bad();
    }
    G = gates.size();
    special.resize(faults.size(), {SPECIAL_NONE, -1});
    if (!N || !G || flops.empty() || chainLength.empty() || faults.empty() || scanEnable < 0) fail(path + " is incomplete");

    chainFlops.assign(chainLength.size(), {});
    for (size_t chain = 0; chain < chainLength.size(); chain++) chainFlops[chain].assign(chainLength[chain], -1);
    for (size_t index = 0; index < flops.size(); index++) {
        Flop& flop = flops[index];
        if (flop.chain < 0 || flop.chain >= (int)chainLength.size() || flop.position >= chainLength[flop.chain] ||
            chainFlops[flop.chain][flop.position] != -1) fail("scan flop placed twice or outside its chain");
        chainFlops[flop.chain][flop.position] = index;
    }
    for (auto& chain : chainFlops)
        for (int flop : chain) if (flop < 0) fail("a chain position holds no flop");

    for (int index = 0; index < G; index++)
        for (int pin = 0; pin < gates[index].count; pin++) fanout[gates[index].in[pin]].push_back(index);

    // levels, failing on a loop
    netLevel.assign(N, 0);
    vector<int> pending(G);
    vector<int> ready;
    for (int index = 0; index < G; index++) {
        int unresolved = 0;
        for (int pin = 0; pin < gates[index].count; pin++) if (driver[gates[index].in[pin]] >= 0) unresolved++;
        pending[index] = unresolved;
        if (!unresolved) ready.push_back(index);
    }
    while (!ready.empty()) {
        int index = ready.back(); ready.pop_back();
        Gate& gate = gates[index];
        int level = 0;
        for (int pin = 0; pin < gate.count; pin++) level = max(level, netLevel[gate.in[pin]]);
        gate.level = level + 1;
        netLevel[gate.out] = gate.level;
        maxLevel = max(maxLevel, gate.level);
        order.push_back(index);
        for (int next : fanout[gate.out]) if (--pending[next] == 0) ready.push_back(next);
    }
    if ((int)order.size() != G) fail("the logic holds a combinational loop");
    stable_sort(order.begin(), order.end(), [](int a, int b) { return gates[a].level < gates[b].level; });
}

// ----------------------------------------------------------------------------
// Modes: capture with the macros unknown, the same with the macros open
// (outputs free, inputs observed), and shift
// ----------------------------------------------------------------------------
struct Mode {
    vector<char> isFree, isObserved;
    vector<int> observed;
    vector<int> cost0, cost1, depth;
    vector<W> base;
};
static Mode capture, relaxed, outputsOpen, shiftMode, resetMode;
static const int INF = 1 << 28;

static void simulateAll(vector<W>& values) {
    for (int index : order) values[gates[index].out] = evalGate(gates[index], values.data());
}

static void buildMode(Mode& mode, bool open, bool shift, bool observeInputs = true, bool reset = false) {
    mode.isFree.assign(N, 0);
    mode.isObserved.assign(N, 0);
    for (int net : freeNets) mode.isFree[net] = 1;
    for (auto& flop : flops) mode.isFree[flop.q] = 1;
    if (open) for (auto& item : sramOut) mode.isFree[item.first] = 1;
    for (auto& item : outputs) mode.isObserved[item.first] = 1;
    for (auto& flop : flops) mode.isObserved[gates[flop.gate].out] = 1;
    if (open && observeInputs) for (auto& item : sramIn) mode.isObserved[item.first] = 1;
    for (int net = 0; net < N; net++) if (mode.isObserved[net]) mode.observed.push_back(net);

    mode.base.assign(N, WX);
    for (int net = 0; net < N; net++) if (constantValue[net] >= 0) mode.base[net] = wconst(constantValue[net]);
    mode.base[scanEnable] = wconst(shift ? 1 : 0);
    if (reset) for (int net : resetNets) mode.base[net] = wconst(0);
    simulateAll(mode.base);

    // controllability
    mode.cost0.assign(N, INF); mode.cost1.assign(N, INF);
    for (int net = 0; net < N; net++) {
        if (constantValue[net] == 0) mode.cost0[net] = 0;
        if (constantValue[net] == 1) mode.cost1[net] = 0;
        if (mode.isFree[net]) mode.cost0[net] = mode.cost1[net] = 1;
    }
    mode.cost0[scanEnable] = shift ? INF : 0; mode.cost1[scanEnable] = shift ? 0 : INF;
    for (int index : order) {
        const Gate& gate = gates[index];
        const Type& type = types[gate.type];
        long best[2] = {INF, INF};
        for (int minterm = 0; minterm < (1 << type.inputs); minterm++) {
            long sum = 1;
            for (int pin = 0; pin < gate.count && sum < INF; pin++)
                sum += ((minterm >> pin) & 1) ? mode.cost1[gate.in[pin]] : mode.cost0[gate.in[pin]];
            int value = type.bit(minterm);
            best[value] = min(best[value], sum);
        }
        mode.cost0[gate.out] = (int)min<long>(best[0], INF);
        mode.cost1[gate.out] = (int)min<long>(best[1], INF);
    }

    // gates to the nearest observed net
    mode.depth.assign(N, INF);
    for (int net : mode.observed) mode.depth[net] = 0;
    for (int position = G - 1; position >= 0; position--) {
        const Gate& gate = gates[order[position]];
        if (mode.depth[gate.out] >= INF) continue;
        for (int pin = 0; pin < gate.count; pin++)
            mode.depth[gate.in[pin]] = min(mode.depth[gate.in[pin]], mode.depth[gate.out] + 1);
    }
}

// ----------------------------------------------------------------------------
// Fault simulation of 64 patterns: one fault at a time through its fanout
// ----------------------------------------------------------------------------
struct FaultSimulator {
    vector<W> faulty;
    vector<char> has, queued;
    vector<int> touched;
    vector<vector<int>> buckets;

    FaultSimulator() : faulty(N), has(N, 0), queued(G, 0), buckets(maxLevel + 2) {}

    // lanes in which the fault shows at an observed net
    u64 run(const Fault& fault, const vector<W>& good, const vector<char>& isObserved, u64 lanes) {
        u64 detected = 0;
        int low = maxLevel + 1, high = 0;
        auto schedule = [&](int net) {
            for (int index : fanout[net]) if (!queued[index]) {
                queued[index] = 1;
                int level = gates[index].level;
                buckets[level].push_back(index);
                low = min(low, level); high = max(high, level);
            }
        };
        auto setFaulty = [&](int net, W value) {
            W diff = {value.one ^ good[net].one, value.zero ^ good[net].zero};
            if (!((diff.one | diff.zero) & lanes)) return;
            if (!has[net]) { has[net] = 1; touched.push_back(net); }
            faulty[net] = value;
            if (isObserved[net]) {
                const W& g = good[net];
                detected |= ((g.one & value.zero) | (g.zero & value.one)) & lanes;
            }
            schedule(net);
        };
        if (fault.kind == 0) {
            setFaulty(fault.net, wconst(fault.value));
        } else {
            const Gate& gate = gates[fault.gate];
            W value = evalGate(gate, good.data(), fault.pin, fault.value, ~0ULL);
            setFaulty(gate.out, value);
        }
        vector<W> scratch;
        for (int level = low; level <= high; level++) {
            auto& bucket = buckets[level];
            for (size_t item = 0; item < bucket.size(); item++) {
                int index = bucket[item];
                queued[index] = 0;
                const Gate& gate = gates[index];
                W inputs[7];
                for (int pin = 0; pin < gate.count; pin++) {
                    int net = gate.in[pin];
                    inputs[pin] = has[net] ? faulty[net] : good[net];
                }
                // evaluate on a local copy of the input words
                Gate local = gate;
                W localValues[7];
                for (int pin = 0; pin < gate.count; pin++) { local.in[pin] = pin; localValues[pin] = inputs[pin]; }
                W value = (fault.kind == 1 && index == fault.gate)
                    ? evalGate(local, localValues, fault.pin, fault.value, ~0ULL)
                    : evalGate(local, localValues);
                if (fault.kind == 0 && gate.out == fault.net) continue;
                setFaulty(gate.out, value);
            }
            bucket.clear();
            if (level >= high) break;
        }
        for (int net : touched) has[net] = 0;
        touched.clear();
        return detected;
    }
};

// ----------------------------------------------------------------------------
// PODEM on lane 0 (good machine) and lane 1 (faulty machine)
// ----------------------------------------------------------------------------
static const u64 GOOD = 1, BAD = 2;
static inline int laneValue(const W& w, u64 lane) { return (w.one & lane) ? 1 : (w.zero & lane) ? 0 : 2; }

struct Podem {
    Mode* mode;
    vector<W> values;
    vector<pair<int, W>> trail;
    vector<char> queued;
    vector<vector<int>> buckets;
    const Fault* fault = nullptr;
    vector<int> cone;               // gates in the fault's fanout, by level
    vector<int> coneObserved;
    vector<char> inCone, mark;
    long backtracks = 0;

    Podem(Mode* m) : mode(m), values(m->base), queued(G, 0), buckets(maxLevel + 2), inCone(G, 0), mark(N, 0) {}

    W inject(int net, W value) {
        if (fault->kind == 0 && net == fault->net) {
            if (fault->value) { value.one |= BAD; value.zero &= ~BAD; } else { value.zero |= BAD; value.one &= ~BAD; }
        }
        return value;
    }
    W evaluate(int index) {
        const Gate& gate = gates[index];
        if (fault->kind == 1 && index == fault->gate) return evalGate(gate, values.data(), fault->pin, fault->value, BAD);
        return evalGate(gate, values.data());
    }
    void set(int net, W value) {
        value = inject(net, value);
        if (weq(value, values[net])) return;
        trail.push_back({net, values[net]});
        values[net] = value;
        int low = maxLevel + 1, high = 0;
        auto schedule = [&](int changed) {
            for (int index : fanout[changed]) if (!queued[index]) {
                queued[index] = 1; buckets[gates[index].level].push_back(index);
                low = min(low, gates[index].level); high = max(high, gates[index].level);
            }
        };
        schedule(net);
        for (int level = low; level <= high; level++) {
            auto& bucket = buckets[level];
            for (size_t item = 0; item < bucket.size(); item++) {
                int index = bucket[item];
                queued[index] = 0;
                int out = gates[index].out;
                W result = inject(out, evaluate(index));
                if (weq(result, values[out])) continue;
                trail.push_back({out, values[out]});
                values[out] = result;
                schedule(out);
            }
            bucket.clear();
        }
    }
    void undo(size_t mark) {
        while (trail.size() > mark) { values[trail.back().first] = trail.back().second; trail.pop_back(); }
    }

    void buildCone() {
        for (int index : cone) inCone[index] = 0;
        cone.clear(); coneObserved.clear();
        vector<int> stack;
        int site = fault->kind == 0 ? fault->net : -1;
        if (fault->kind == 1) { inCone[fault->gate] = 1; cone.push_back(fault->gate); stack.push_back(gates[fault->gate].out); }
        else stack.push_back(site);
        vector<int> nets;
        while (!stack.empty()) {
            int net = stack.back(); stack.pop_back();
            if (mark[net]) continue;
            mark[net] = 1; nets.push_back(net);
            if (mode->isObserved[net]) coneObserved.push_back(net);
            for (int index : fanout[net]) {
                if (!inCone[index]) { inCone[index] = 1; cone.push_back(index); }
                stack.push_back(gates[index].out);
            }
        }
        for (int net : nets) mark[net] = 0;
        sort(cone.begin(), cone.end(), [](int a, int b) { return gates[a].level < gates[b].level; });
    }

    bool detected() {
        for (int net : coneObserved) {
            int g = laneValue(values[net], GOOD), f = laneValue(values[net], BAD);
            if (g < 2 && f < 2 && g != f) return true;
        }
        return false;
    }
    static bool isD(const W& w) {
        int g = laneValue(w, GOOD), f = laneValue(w, BAD);
        return g < 2 && f < 2 && g != f;
    }
    static bool isOpen(const W& w) { return laneValue(w, GOOD) == 2 || laneValue(w, BAD) == 2; }

    // input of a gate as this machine sees it, the faulty pin included
    W inputWord(int index, int pin) {
        W value = values[gates[index].in[pin]];
        if (fault->kind == 1 && index == fault->gate && pin == fault->pin) {
            if (fault->value) { value.one |= BAD; value.zero &= ~BAD; } else { value.zero |= BAD; value.one &= ~BAD; }
        }
        return value;
    }

    vector<int> frontier() {
        vector<int> found;
        for (int index : cone) {
            const Gate& gate = gates[index];
            if (!isOpen(values[gate.out])) continue;
            bool carries = false;
            for (int pin = 0; pin < gate.count && !carries; pin++) carries = isD(inputWord(index, pin));
            if (carries) found.push_back(index);
        }
        return found;
    }

    bool xpath(const vector<int>& starts) {
        vector<int> stack, seen;
        for (int index : starts) stack.push_back(gates[index].out);
        bool found = false;
        while (!stack.empty() && !found) {
            int net = stack.back(); stack.pop_back();
            if (mark[net]) continue;
            mark[net] = 1; seen.push_back(net);
            if (mode->isObserved[net]) { found = true; break; }
            for (int index : fanout[net]) if (isOpen(values[gates[index].out])) stack.push_back(gates[index].out);
        }
        for (int net : seen) mark[net] = 0;
        return found;
    }

    int cost(int net, int value) { return value ? mode->cost1[net] : mode->cost0[net]; }

    // an assignment of one open input that keeps the gate's output able to reach 'value'
    bool chooseInput(int index, int value, int& net, int& choice) {
        const Gate& gate = gates[index];
        const Type& type = types[gate.type];
        int known = 0, fixed = 0;
        vector<int> open;
        for (int pin = 0; pin < gate.count; pin++) {
            int g = laneValue(values[gate.in[pin]], GOOD);
            if (g < 2) { known |= 1 << pin; fixed |= g << pin; } else open.push_back(pin);
        }
        int bestPin = -1, bestValue = 0;
        long bestScore = -1;
        bool bestForces = false;
        int bestCost = 0;
        int openCount = open.size();
        for (int slot = 0; slot < openCount; slot++) {
            int pin = open[slot];
            for (int candidate = 0; candidate < 2; candidate++) {
                int inputCost = cost(gate.in[pin], candidate);
                if (inputCost >= INF) continue;
                long hits = 0, total = 0;
                for (int rest = 0; rest < (1 << (openCount - 1)); rest++) {
                    int minterm = fixed | (candidate << pin);
                    int bit = 0;
                    for (int other = 0; other < openCount; other++) {
                        if (other == slot) continue;
                        if ((rest >> bit) & 1) minterm |= 1 << open[other];
                        bit++;
                    }
                    total++;
                    if (type.bit(minterm) == value) hits++;
                }
                if (!hits) continue;
                bool forces = hits == total;
                bool better;
                if (bestPin < 0) better = true;
                else if (forces != bestForces) better = forces;
                else if (forces) better = inputCost < bestCost;
                else better = hits * 1000 / total > bestScore || (hits * 1000 / total == bestScore && inputCost > bestCost);
                if (better) {
                    bestPin = pin; bestValue = candidate; bestForces = forces; bestCost = inputCost;
                    bestScore = hits * 1000 / total;
                }
            }
        }
        if (bestPin < 0) return false;
        net = gate.in[bestPin]; choice = bestValue;
        return true;
    }

    bool backtrace(int net, int value, int& input, int& choice) {
        for (int steps = 0; steps < 10000; steps++) {
            if (laneValue(values[net], GOOD) < 2) return false;
            if (mode->isFree[net]) { input = net; choice = value; return true; }
            if (driver[net] < 0) return false;
            int next, nextValue;
            if (!chooseInput(driver[net], value, next, nextValue)) return false;
            net = next; value = nextValue;
        }
        return false;
    }

    // objective: activate the fault, or carry it through the frontier
    bool objective(int& net, int& value) {
        int site = fault->net;
        int g = laneValue(values[site], GOOD);
        if (g == fault->value) return false;
        if (g == 2) { net = site; value = 1 - fault->value; return true; }
        vector<int> found = frontier();
        if (found.empty() || !xpath(found)) return false;
        sort(found.begin(), found.end(), [&](int a, int b) {
            return mode->depth[gates[a].out] < mode->depth[gates[b].out];
        });
        for (int index : found) {
            const Gate& gate = gates[index];
            const Type& type = types[gate.type];
            int bestPin = -1, bestValue = 0, bestCost = INF;
            long bestHits = 0;
            vector<int> open;
            W in[7];
            for (int pin = 0; pin < gate.count; pin++) {
                in[pin] = inputWord(index, pin);
                if (laneValue(in[pin], GOOD) == 2 && !isD(in[pin])) open.push_back(pin);
            }
            int openCount = open.size();
            for (int slot = 0; slot < openCount; slot++) {
                int pin = open[slot];
                if (laneValue(values[gate.in[pin]], GOOD) < 2) continue;
                for (int candidate = 0; candidate < 2; candidate++) {
                    int inputCost = cost(gate.in[pin], candidate);
                    if (inputCost >= INF) continue;
                    long hits = 0;
                    for (int rest = 0; rest < (1 << (openCount - 1)); rest++) {
                        int goodTerm = 0, badTerm = 0;
                        bool usable = true;
                        int bit = 0;
                        for (int other = 0; other < gate.count; other++) {
                            int gv, fv;
                            if (other == pin) gv = fv = candidate;
                            else {
                                int slotOf = find(open.begin(), open.end(), other) - open.begin();
                                if (slotOf < openCount) {
                                    gv = fv = (rest >> bit) & 1; bit++;
                                } else {
                                    gv = laneValue(in[other], GOOD); fv = laneValue(in[other], BAD);
                                    if (gv == 2) usable = false;
                                    if (fv == 2) fv = gv;
                                }
                            }
                            goodTerm |= (gv & 1) << other; badTerm |= (fv & 1) << other;
                        }
                        if (usable && type.bit(goodTerm) != type.bit(badTerm)) hits++;
                    }
                    if (hits > bestHits || (hits == bestHits && hits > 0 && inputCost < bestCost)) {
                        bestHits = hits; bestPin = pin; bestValue = candidate; bestCost = inputCost;
                    }
                }
            }
            if (bestPin >= 0) { net = gate.in[bestPin]; value = bestValue; return true; }
        }
        return false;
    }

    // 1 test found, 0 proven untestable, -1 aborted
    int run(const Fault& target, long limit, vector<pair<int, int>>& cube) {
        fault = &target;
        backtracks = 0;
        buildCone();
        size_t start = trail.size();
        if (target.kind == 0) set(target.net, values[target.net]);
        else set(gates[target.gate].out, evaluate(target.gate));
        struct Decision { int net, value; bool flipped; size_t mark; };
        vector<Decision> decisions;
        int result = 0;
        while (true) {
            if (detected()) { result = 1; break; }
            int net, value, input, choice;
            bool progress = objective(net, value) && backtrace(net, value, input, choice);
            if (progress) {
                decisions.push_back({input, choice, false, trail.size()});
                W word = wconst(choice);
                word.one &= GOOD | BAD; word.zero &= GOOD | BAD;
                set(input, word);
                continue;
            }
            // backtrack
            while (!decisions.empty() && decisions.back().flipped) { undo(decisions.back().mark); decisions.pop_back(); }
            if (decisions.empty()) { result = 0; break; }
            if (++backtracks > limit) { result = -1; break; }
            Decision& last = decisions.back();
            undo(last.mark);
            last.value = 1 - last.value; last.flipped = true;
            W word = wconst(last.value);
            word.one &= GOOD | BAD; word.zero &= GOOD | BAD;
            set(last.net, word);
        }
        cube.clear();
        if (result == 1) for (auto& decision : decisions) cube.push_back({decision.net, decision.value});
        undo(start);
        // the fault leaves no trace in the values once undone
        fault = nullptr;
        return result;
    }
};

// ----------------------------------------------------------------------------
// Patterns
// ----------------------------------------------------------------------------
struct Pattern {
    vector<char> value;   // by free net index in 'patternNets': 0, 1
};
static vector<int> patternNets;     // free data inputs, capture domain, then flop outputs
static vector<int> patternIndex;    // by net, -1 where not a pattern net

static void applyBatch(const vector<Pattern>& batch, size_t first, size_t count, vector<W>& good) {
    good = capture.base;
    for (size_t slot = 0; slot < patternNets.size(); slot++) {
        u64 ones = 0;
        for (size_t lane = 0; lane < count; lane++) if (batch[first + lane].value[slot]) ones |= 1ULL << lane;
        u64 lanes = count == 64 ? ~0ULL : ((1ULL << count) - 1);
        good[patternNets[slot]] = W{ones, ~ones & lanes};
    }
    simulateAll(good);
}

// ----------------------------------------------------------------------------
// Main flow
// ----------------------------------------------------------------------------
int main(int argc, char** argv) {
    if (argc != 10) fail("usage: atpg MODEL PATTERNS RESULTS LOG SEED THREADS BACKTRACKS RANDOM_BATCHES CUBE_POOL");
    string modelPath = argv[1], patternPath = argv[2], resultPath = argv[3], logPath = argv[4];
    unsigned long seed = stoul(argv[5]);
    int threads = stoi(argv[6]);
    long limit = stol(argv[7]);
    int randomLimit = stoi(argv[8]);
    size_t poolSize = stoul(argv[9]);
    auto started = chrono::steady_clock::now();
    auto elapsed = [&]() { return chrono::duration<double>(chrono::steady_clock::now() - started).count(); };
    FILE* log = fopen(logPath.c_str(), "w");
    if (!log) fail("cannot write " + logPath);
    auto note = [&](const string& text) { fprintf(log, "%8.1f s  %s\n", elapsed(), text.c_str()); fflush(log);
                                          printf("atpg: %s\n", text.c_str()); fflush(stdout); };

    readModel(modelPath);
    note("model: " + to_string(N) + " nets, " + to_string(G) + " gates, " + to_string(flops.size()) + " flops, " +
         to_string(faults.size()) + " collapsed faults, " + to_string(maxLevel) + " levels");
    buildMode(capture, false, false);
    buildMode(relaxed, true, false);
    buildMode(outputsOpen, true, false, false);
    buildMode(shiftMode, false, true);
    buildMode(resetMode, false, true, true, true);

    patternIndex.assign(N, -1);
    for (int net : freeNets) { patternIndex[net] = patternNets.size(); patternNets.push_back(net); }
    for (auto& flop : flops) { patternIndex[flop.q] = patternNets.size(); patternNets.push_back(flop.q); }

    size_t F = faults.size();
    vector<int> klass(F, -1), detectedBy(F, -1), macroOf(F, -1);
    vector<string> reason(F);
    vector<char> byChain(F, 0);
    vector<int> reachClass, macroReached;
    auto inputReason = [&](int net) {
        int kind = reachClass[net];
        return string(kind == 1 ? "macro write data not observed" : "macro address or enables not observed");
    };

    // constants in capture with the scan enable left open
    vector<W> constants(N, WX);
    for (int net = 0; net < N; net++) if (constantValue[net] >= 0) constants[net] = wconst(constantValue[net]);
    simulateAll(constants);
    auto constantAt = [&](int net) { return laneValue(constants[net], 1); };

    // chain test: a fixed pseudo-random bit for each cell, so that no cell's data input repeats it by chance,
    // and its complement in the second pass
    int chainPass = 0;
    auto chainBit = [&](int chain, int position) {
        u64 z = 0x9e3779b97f4a7c15ULL * (u64)(chain * 4096 + position + 1);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return (int)((z ^ (z >> 31)) & 1) ^ chainPass;
    };
    // the chain test's scan-in stream of each chain, bit k entering at shift edge k + 1
    int shifts = *max_element(chainLength.begin(), chainLength.end());
    auto streamBit = [&](int chain, int k) {
        int length = chainLength[chain];
        if (k < shifts - length) return 0;
        int position = shifts - 1 - k;
        return chainBit(chain, position) ^ flops[chainFlops[chain][position]].polarity;
    };

    // fanin cones of data pins, for cells that take their data input while shifting
    map<int, vector<int>> coneOf;
    vector<W> scratch(N, WX);
    auto coneGates = [&](int net) -> vector<int>& {
        auto found = coneOf.find(net);
        if (found != coneOf.end()) return found->second;
        vector<int> list, stack = {net};
        vector<char> seen;
        map<int, char> visited;
        while (!stack.empty()) {
            int current = stack.back(); stack.pop_back();
            if (visited.count(current)) continue;
            visited[current] = 1;
            if (driver[current] < 0) continue;
            list.push_back(driver[current]);
            const Gate& gate = gates[driver[current]];
            for (int pin = 0; pin < gate.count; pin++) stack.push_back(gate.in[pin]);
        }
        sort(list.begin(), list.end(), [](int a, int b) { return gates[a].level < gates[b].level; });
        return coneOf[net] = list;
    };
    // functional inputs are held at 0 while shifting; scan inputs and the domain stay unknown
    vector<char> heldInput(N, 0);
    for (size_t slot = 0; slot < freeNets.size(); slot++)
        if (freeNames[slot].rfind("scan_in", 0) != 0 && freeNames[slot] != "capture_domain") heldInput[freeNets[slot]] = 1;
    vector<int> qFlopOf(N, -1);
    for (size_t index = 0; index < flops.size(); index++) qFlopOf[flops[index].q] = index;
    // data pin value of a cell before shift edges first .. first + count - 1, one edge a lane
    auto shiftData = [&](int flop, int first, int count, const vector<int>& firstBad) {
        int net = gates[flops[flop].gate].in[flops[flop].data];
        vector<int>& list = coneGates(net);
        vector<int> sources;
        auto source = [&](int item) {
            if (driver[item] >= 0) return;
            W value = WX;
            if (constantValue[item] >= 0) value = wconst(constantValue[item]);
            else if (item == scanEnable) value = wconst(1);
            else if (qFlopOf[item] >= 0) {
                const Flop& cell = flops[qFlopOf[item]];
                if (cell.position < firstBad[cell.chain]) {
                    for (int lane = 0; lane < count; lane++) {
                        int k = first + lane - 2 - cell.position;
                        if (k < 0) continue;
                        int bit = streamBit(cell.chain, k) ^ cell.polarity;
                        if (bit) value.one |= 1ULL << lane; else value.zero |= 1ULL << lane;
                    }
                }
            } else if (heldInput[item]) value = wconst(0);
            scratch[item] = value;
        };
        source(net);
        for (int index : list) for (int pin = 0; pin < gates[index].count; pin++) source(gates[index].in[pin]);
        for (int index : list) scratch[gates[index].out] = evalGate(gates[index], scratch.data());
        return scratch[net];
    };

    // Cells that the reset pulse of the test setup clears. A fault that changes a cell's reset value
    // marks it disturbed, and its start value is then unknown.
    vector<char> cleared(flops.size(), 0), disturbed(flops.size(), 0);
    for (size_t index = 0; index < flops.size(); index++)
        cleared[index] = laneValue(resetMode.base[gates[flops[index].gate].out], 1) == 0;
    auto initialBit = [&](int flop) { return cleared[flop] && !disturbed[flop] ? 0 : 2; };

    // scan-in stream of both passes, the word and then its complement
    auto passStream = [&](int chain, int k) {
        if (k < shifts) return streamBit(chain, k);
        chainPass = 1;
        int bit = streamBit(chain, k - shifts);
        chainPass = 0;
        return bit;
    };
    // Q of a cell that shifts correctly, before shift edge 'edge': the stream once it has arrived, else
    // the start value of the cell that many places before it
    auto shiftedBit = [&](const Flop& cell, int edge) {
        int k = edge - 2 - cell.position;
        if (k >= 0) return passStream(cell.chain, k) ^ cell.polarity;
        int source = chainFlops[cell.chain][cell.position - edge + 1];
        int initial = initialBit(source);
        return initial < 2 ? initial ^ flops[source].polarity ^ cell.polarity : 2;
    };

    // The broken cell shifted edge by edge through both passes, with the cells after it holding what it
    // took: a data input that holds the cell's own value, or reads the cells after it, becomes known once
    // the cell has taken one. Returns the first pass whose unload shows a known difference, or -1.
    auto shiftSequence = [&](int chain, int last, const vector<int>& firstBad, int macroValue, int start) {
        int broken = chainFlops[chain][last];
        int base = flops[broken].polarity;
        int length = chainLength[chain];
        int span = length - last;
        int net = gates[flops[broken].gate].in[flops[broken].data];
        vector<int>& list = coneGates(net);
        vector<int> sources;
        {
            vector<int> candidates = {net};
            for (int index : list) for (int pin = 0; pin < gates[index].count; pin++) candidates.push_back(gates[index].in[pin]);
            for (int item : candidates) if (driver[item] < 0) sources.push_back(item);
            sort(sources.begin(), sources.end());
            sources.erase(unique(sources.begin(), sources.end()), sources.end());
        }
        // values in the broken cell's terms, position last + d at ring[(head + d) % span]
        vector<int8_t> ring(span, 2);
        int head = 0;
        for (int d = 1; d < span; d++) {
            int cell = chainFlops[chain][last + d];
            int initial = initialBit(cell);
            if (initial < 2) ring[d] = initial ^ base ^ flops[cell].polarity;
        }
        ring[0] = start;
        for (int edge = 1; edge <= 2 * shifts; edge++) {
            for (int item : sources) {
                W value = WX;
                if (constantValue[item] >= 0) value = wconst(constantValue[item]);
                else if (item == scanEnable) value = wconst(1);
                else if (heldInput[item]) value = wconst(0);
                else if (sramOutMacro[item] >= 0 && macroValue >= 0) value = wconst(macroValue);
                else if (qFlopOf[item] >= 0) {
                    const Flop& cell = flops[qFlopOf[item]];
                    int bit = 2;
                    if (cell.chain == chain && cell.position >= last) {
                        int held = ring[(head + cell.position - last) % span];
                        if (held < 2) bit = held ^ base ^ cell.polarity;
                    } else if (cell.position < firstBad[cell.chain]) bit = shiftedBit(cell, edge);
                    if (bit < 2) value = wconst(bit);
                }
                scratch[item] = value;
            }
            for (int index : list) scratch[gates[index].out] = evalGate(gates[index], scratch.data());
            head = (head + span - 1) % span;
            ring[head] = laneValue(scratch[net], 1);
            if (edge % shifts) continue;
            int pass = edge / shifts - 1;
            bool differs = false;
            chainPass = pass;
            for (int d = 0; d < span && !differs; d++) {
                int v = ring[(head + d) % span];
                differs = v < 2 && (v ^ base ^ flops[chainFlops[chain][last + d]].polarity) != chainBit(chain, last + d);
            }
            chainPass = 0;
            if (differs) return pass;
        }
        return -1;
    };

    // The same sequence with the broken cell's unknown values split into cases, one case a lane. Where a
    // lane's cell takes an unknown value after edge 'from', the lane is copied into a free lane and the two
    // take 0 and 1. Every start state of the chip then follows one lane whose known values are its own,
    // since an unknown is never made known but by a split. The fault is shown when the unload of every lane
    // shows a known difference. Returns the last pass that a lane needs, or -1 where a lane shows none or
    // the cases outgrow the 64 lanes. Splitting from the second pass on leaves the unknown start of the
    // other chains, which the first pass has loaded by then, out of the cases.
    auto shiftSplit = [&](int chain, int last, const vector<int>& firstBad, int start, int from) {
        int broken = chainFlops[chain][last];
        int base = flops[broken].polarity;
        int length = chainLength[chain];
        int span = length - last;
        int net = gates[flops[broken].gate].in[flops[broken].data];
        vector<int>& list = coneGates(net);
        vector<int> sources;
        {
            vector<int> candidates = {net};
            for (int index : list) for (int pin = 0; pin < gates[index].count; pin++) candidates.push_back(gates[index].in[pin]);
            for (int item : candidates) if (driver[item] < 0) sources.push_back(item);
            sort(sources.begin(), sources.end());
            sources.erase(unique(sources.begin(), sources.end()), sources.end());
        }
        // values in the broken cell's terms, position last + d at ring[(head + d) % span], a case a lane
        vector<W> ring(span, WX);
        int head = 0;
        for (int d = 1; d < span; d++) {
            int cell = chainFlops[chain][last + d];
            int initial = initialBit(cell);
            if (initial < 2) ring[d] = wconst(initial ^ base ^ flops[cell].polarity);
        }
        if (start < 2) ring[0] = wconst(start);
        u64 active = 1;
        int used = 1;
        int passOf[64];
        for (int lane = 0; lane < 64; lane++) passOf[lane] = -1;
        for (int edge = 1; edge <= 2 * shifts; edge++) {
            for (int item : sources) {
                W value = WX;
                if (constantValue[item] >= 0) value = wconst(constantValue[item]);
                else if (item == scanEnable) value = wconst(1);
                else if (heldInput[item]) value = wconst(0);
                else if (qFlopOf[item] >= 0) {
                    const Flop& cell = flops[qFlopOf[item]];
                    if (cell.chain == chain && cell.position >= last) {
                        W held = ring[(head + cell.position - last) % span];
                        value = (base ^ cell.polarity) ? W{held.zero, held.one} : held;
                    } else if (cell.position < firstBad[cell.chain]) {
                        int bit = shiftedBit(cell, edge);
                        if (bit < 2) value = wconst(bit);
                    }
                }
                scratch[item] = value;
            }
            for (int index : list) scratch[gates[index].out] = evalGate(gates[index], scratch.data());
            W taken = scratch[net];
            head = (head + span - 1) % span;
            ring[head] = taken;
            u64 unknown = edge > from ? active & ~(taken.one | taken.zero) : 0;
            while (unknown) {
                int lane = __builtin_ctzll(unknown);
                unknown &= unknown - 1;
                if (used >= 64) return -1;
                int copy = used++;
                u64 a = 1ULL << lane, b = 1ULL << copy;
                for (W& value : ring) {
                    value.one = (value.one & ~b) | ((value.one & a) ? b : 0);
                    value.zero = (value.zero & ~b) | ((value.zero & a) ? b : 0);
                }
                passOf[copy] = passOf[lane];
                active |= b;
                ring[head].zero |= a;
                ring[head].one = (ring[head].one & ~b) | b;
                ring[head].zero &= ~b;
            }
            if (edge % shifts) continue;
            int pass = edge / shifts - 1;
            u64 differs = 0;
            chainPass = pass;
            for (int d = 0; d < span; d++) {
                const W& value = ring[(head + d) % span];
                int expected = chainBit(chain, last + d) ^ base ^ flops[chainFlops[chain][last + d]].polarity;
                differs |= expected ? value.zero : value.one;
            }
            chainPass = 0;
            bool all = true;
            int worst = 0;
            for (int lane = 0; lane < 64; lane++) {
                if (!((active >> lane) & 1)) continue;
                if (passOf[lane] < 0 && ((differs >> lane) & 1)) passOf[lane] = pass;
                if (passOf[lane] < 0) all = false; else worst = max(worst, passOf[lane]);
            }
            if (all) return worst;
        }
        return -1;
    };

    // First chain test pass whose unload shows the fault, or -1. A cell after the last broken one in its
    // chain unloads what the broken cell gave it, whether that cell is stuck, frozen at its start value,
    // or takes its data input while shifting.
    int blockedBy = -1;
    bool foundBySplit = false;
    auto chainDetects = [&](const vector<int>& behaviour, const vector<int>& affected) {
        blockedBy = -1;
        foundBySplit = false;
        int found = -1;
        // behaviour by flop: 0 shifts, 1 constant 0, 2 constant 1, 3 frozen, 4 unknown, 5 takes its data input
        vector<int> firstBad(chainLength.size(), INF);
        for (int flop : affected) if (behaviour[flop])
            firstBad[flops[flop].chain] = min(firstBad[flops[flop].chain], flops[flop].position);
        for (size_t chain = 0; chain < chainFlops.size() && found != 0; chain++) {
            int last = -1;
            for (int position = chainLength[chain] - 1; position >= 0; position--)
                if (behaviour[chainFlops[chain][position]]) { last = position; break; }
            if (last < 0) continue;
            int broken = chainFlops[chain][last];
            int kind = behaviour[broken];
            if (kind == 3 && initialBit(broken) == 0) kind = 1;
            if (kind == 4) continue;
            int base = flops[broken].polarity;
            if (kind == 5) {
                // first pass, 64 edges at a time from the loaded state alone
                int length = chainLength[chain];
                bool shown = false;
                for (int q0 = last; q0 < length && !shown; q0 += 64) {
                    int count = min(64, length - q0);
                    int firstEdge = shifts - (q0 + count - 1 - last);
                    W value = shiftData(broken, firstEdge, count, firstBad);
                    for (int lane = 0; lane < count && !shown; lane++) {
                        int edge = firstEdge + lane;
                        int q = last + (shifts - edge);
                        u64 bit = 1ULL << lane;
                        int v = (value.one & bit) ? 1 : (value.zero & bit) ? 0 : 2;
                        shown = v < 2 && (v ^ base ^ flops[chainFlops[chain][q]].polarity) != chainBit(chain, q);
                    }
                }
                if (shown) { found = 0; foundBySplit = false; break; }
                int start = initialBit(broken);
                int pass = shiftSequence(chain, last, firstBad, -1, start);
                // a cell that holds its own unknown value: shown whatever that value is
                if (pass < 0 && start == 2) {
                    int zero = shiftSequence(chain, last, firstBad, -1, 0);
                    int one = zero >= 0 ? shiftSequence(chain, last, firstBad, -1, 1) : -1;
                    if (zero >= 0 && one >= 0) pass = max(zero, one);
                }
                if (pass >= 0) { if (found < 0 || pass <= found) { found = pass; foundBySplit = false; } continue; }
                // the broken cell's unknown values split into cases, from the second pass and then from the start
                pass = shiftSplit(chain, last, firstBad, start, shifts);
                if (pass < 0) pass = shiftSplit(chain, last, firstBad, start, 0);
                if (pass >= 0) {
                    if (found < 0 || pass < found) { found = pass; foundBySplit = true; }
                    continue;
                }
                // a macro output that held one value would let the chain test see it
                int data = gates[flops[broken].gate].in[flops[broken].data];
                int macro = -1;
                if (driver[data] < 0 && sramOutMacro[data] >= 0) macro = sramOutMacro[data];
                for (int index : coneGates(data)) for (int pin = 0; pin < gates[index].count && macro < 0; pin++)
                    if (sramOutMacro[gates[index].in[pin]] >= 0) macro = sramOutMacro[gates[index].in[pin]];
                if (macro >= 0 && blockedBy < 0 &&
                    (shiftSequence(chain, last, firstBad, 0, start) >= 0 || shiftSequence(chain, last, firstBad, 1, start) >= 0))
                    blockedBy = macro;
                continue;
            }
            for (int pass = 0; pass < 2; pass++) {
                bool seen[2] = {false, false};
                chainPass = pass;
                for (int position = last; position < chainLength[chain]; position++) {
                    int flop = chainFlops[chain][position];
                    seen[chainBit(chain, position) ^ flops[flop].polarity ^ base] = true;
                }
                chainPass = 0;
                if ((kind == 1 && seen[1]) || (kind == 2 && seen[0]) || (kind == 3 && seen[0] && seen[1])) {
                    if (found < 0 || pass <= found) { found = pass; foundBySplit = false; }
                    break;
                }
            }
        }
        return found;
    };
    vector<int> secondPass;
    int chainPatterns = 1;

    // structural classes, tied faults and the chain test
    {
        Podem shifter(&shiftMode), resetter(&resetMode);
        vector<int> behaviour(flops.size(), 0);
        vector<int> gateFlop(G, -1), qFlop(N, -1);
        for (size_t index = 0; index < flops.size(); index++) { gateFlop[flops[index].gate] = index; qFlop[flops[index].q] = index; }
        int chained = 0, shiftMissed = 0, shiftBlocked = 0, splitFound = 0;
        for (size_t number = 0; number < F; number++) {
            const Fault& fault = faults[number];
            int kind = special[number].first;
            if (kind == SPECIAL_SPARE) { klass[number] = CLASS_SP; reason[number] = "spare cell"; continue; }
            if (kind == SPECIAL_ARRAY || kind == SPECIAL_SELECT || kind == SPECIAL_SELECT_ZERO) {
                macroOf[number] = special[number].second;
                if (kind == SPECIAL_SELECT_ZERO) { klass[number] = CLASS_MB; reason[number] = "bypass select held at 0, array data needed"; }
                else { klass[number] = CLASS_BT; reason[number] = kind == SPECIAL_ARRAY ? "bypass array input" : "bypass select forced to 1"; }
                continue;
            }
            if (fault.kind == 3) { klass[number] = CLASS_RE; reason[number] = "unconnected"; continue; }
            if (fault.kind == 2) {
                if (fault.frozen.empty()) {
                    if (fault.macro >= 0) { klass[number] = CLASS_MB; macroOf[number] = fault.macro; reason[number] = "macro clock"; }
                    else { klass[number] = CLASS_RE; reason[number] = "clock pin with no load"; }
                    continue;
                }
                for (int flop : fault.frozen) behaviour[flop] = 3;
                int pass = chainDetects(behaviour, fault.frozen);
                if (pass >= 0) { klass[number] = CLASS_DT; detectedBy[number] = pass; byChain[number] = 1; chained++; }
                else { klass[number] = CLASS_UD; reason[number] = "clock of cells that the chain test cannot tell"; shiftMissed++; }
                if (pass == 1) secondPass.push_back(number);
                for (int flop : fault.frozen) behaviour[flop] = 0;
                continue;
            }
            if (constantAt(fault.net) == fault.value) { klass[number] = CLASS_TI; reason[number] = "held constant"; continue; }

            // cells whose reset value the fault changes
            resetter.fault = &fault;
            size_t resetMark = resetter.trail.size();
            if (fault.kind == 0) resetter.set(fault.net, resetter.values[fault.net]);
            else resetter.set(gates[fault.gate].out, resetter.evaluate(fault.gate));
            vector<int> unsettled;
            for (size_t item = resetMark; item < resetter.trail.size(); item++) {
                int net = resetter.trail[item].first;
                if (driver[net] >= 0 && gateFlop[driver[net]] >= 0) unsettled.push_back(gateFlop[driver[net]]);
            }
            resetter.undo(resetMark);
            resetter.fault = nullptr;
            for (int flop : unsettled) disturbed[flop] = 1;

            // shift: the fault in the shift setup, with every data input and cell unknown
            shifter.fault = &fault;
            size_t mark = shifter.trail.size();
            if (fault.kind == 0) shifter.set(fault.net, shifter.values[fault.net]);
            else shifter.set(gates[fault.gate].out, shifter.evaluate(fault.gate));
            bool touched = false;
            vector<int> affected;
            for (size_t item = 0; item < shifter.trail.size(); item++) {
                int net = shifter.trail[item].first;
                if (driver[net] >= 0 && gateFlop[driver[net]] >= 0) affected.push_back(gateFlop[driver[net]]);
                for (int index : fanout[net]) if (gateFlop[index] >= 0) affected.push_back(gateFlop[index]);
            }
            if (fault.kind == 1 && gateFlop[fault.gate] >= 0) affected.push_back(gateFlop[fault.gate]);
            sort(affected.begin(), affected.end());
            affected.erase(unique(affected.begin(), affected.end()), affected.end());
            for (int flop : affected) {
                const Flop& cell = flops[flop];
                int gate = cell.gate;
                auto faultyInput = [&](int pin) { return laneValue(shifter.inputWord(gate, pin), BAD); };
                int clear = faultyInput(cell.clear), enable = faultyInput(1), scanEnableValue = faultyInput(cell.scan_enable);
                int scanIn = faultyInput(cell.scan_in), scanInGood = laneValue(shifter.values[gates[gate].in[cell.scan_in]], GOOD);
                int kind = 0;
                // clear is active low in this model's capture function
                int clearGood = laneValue(shifter.values[gates[gate].in[cell.clear]], GOOD);
                if (clear != clearGood) kind = (clear == 2) ? 4 : 1;
                else if (enable != 1) kind = enable == 0 ? 3 : 4;
                else if (scanEnableValue != 1) kind = scanEnableValue == 0 ? 5 : 4;
                else if (scanIn != scanInGood) kind = scanIn == 2 ? 4 : 1 + scanIn;
                if (kind) { behaviour[flop] = kind; touched = true; }
            }
            if (fault.kind == 0 && qFlop[fault.net] >= 0) { behaviour[qFlop[fault.net]] = 1 + fault.value; touched = true; affected.push_back(qFlop[fault.net]); }
            shifter.undo(mark);
            shifter.fault = nullptr;
            if (touched) {
                int pass = chainDetects(behaviour, affected);
                if (pass == 1) secondPass.push_back(number);
                if (pass >= 0) {
                    klass[number] = CLASS_DT; detectedBy[number] = pass; byChain[number] = 1; chained++;
                    if (foundBySplit) { reason[number] = "chain test, start values split into cases"; splitFound++; }
                }
                else if (blockedBy >= 0) {
                    klass[number] = CLASS_MB; macroOf[number] = blockedBy; shiftBlocked++;
                    reason[number] = "macro read data unknown while shifting";
                }
                else { klass[number] = CLASS_UD; reason[number] = "changes the shift, not shown by the chain test"; shiftMissed++; }
            }
            for (int flop : affected) behaviour[flop] = 0;
            for (int flop : unsettled) disturbed[flop] = 0;
        }
        int first = chained - secondPass.size();
        note("chain test: " + to_string(first) + " faults detected by the first pass, " + to_string(secondPass.size() + shiftBlocked + shiftMissed) +
             " shift faults left");
        note("second chain test, complement word: estimated gain " + to_string(secondPass.size()) + " shift faults" +
             (secondPass.empty() ? ", pass dropped" : ", pass kept"));
        if (!secondPass.empty()) chainPatterns = 2;
        note("chain test: " + to_string(chained) + " faults detected, " + to_string(splitFound) +
             " of them with the start values split into cases, " + to_string(shiftBlocked) + " blocked by macro read data, " +
             to_string(shiftMissed) + " shift faults left undetected");
    }

    // structural observability of the rest
    {
        vector<char> reachObserved(N, 0), reachMacro(N, 0);
        reachClass.assign(N, 0);
        for (int net = 0; net < N; net++) reachClass[net] = sramInClass[net];
        macroReached.assign(N, -1);
        for (int net = 0; net < N; net++) {
            reachObserved[net] = capture.isObserved[net];
            if (sramInMacro[net] >= 0) { reachMacro[net] = 1; macroReached[net] = sramInMacro[net]; }
        }
        for (int position = G - 1; position >= 0; position--) {
            const Gate& gate = gates[order[position]];
            for (int pin = 0; pin < gate.count; pin++) {
                int net = gate.in[pin];
                reachObserved[net] |= reachObserved[gate.out];
                reachClass[net] |= reachClass[gate.out];
                if (reachMacro[gate.out] && !reachMacro[net]) { reachMacro[net] = 1; macroReached[net] = macroReached[gate.out]; }
            }
        }
        int blocked = 0, dead = 0;
        for (size_t number = 0; number < F; number++) {
            if (klass[number] >= 0) continue;
            const Fault& fault = faults[number];
            int net = fault.kind == 0 ? fault.net : gates[fault.gate].out;
            if (reachObserved[net]) continue;
            if (reachMacro[net]) { klass[number] = CLASS_MB; macroOf[number] = macroReached[net]; reason[number] = inputReason(net); blocked++; }
            else { klass[number] = CLASS_RE; reason[number] = "reaches no observed point"; dead++; }
        }
        note("structure: " + to_string(blocked) + " faults reach only macro inputs, " + to_string(dead) + " reach nothing");
    }

    vector<int> targets;
    for (size_t number = 0; number < F; number++) if (klass[number] < 0) targets.push_back(number);
    note("capture targets: " + to_string(targets.size()));

    mt19937_64 random(seed);
    vector<Pattern> kept;
    vector<vector<int>> keptDetects;

    // fault simulation of a batch over the open targets, threads over faults
    auto simulateBatch = [&](const vector<Pattern>& batch, vector<int>& open, vector<int>& firstLane) {
        size_t count = batch.size();
        vector<W> good;
        applyBatch(batch, 0, count, good);
        u64 lanes = count == 64 ? ~0ULL : ((1ULL << count) - 1);
        firstLane.assign(open.size(), -1);
        vector<thread> workers;
        int workerCount = max(1, threads);
        for (int worker = 0; worker < workerCount; worker++) {
            workers.emplace_back([&, worker]() {
                FaultSimulator simulator;
                for (size_t item = worker; item < open.size(); item += workerCount) {
                    u64 hit = simulator.run(faults[open[item]], good, capture.isObserved, lanes);
                    if (hit) firstLane[item] = __builtin_ctzll(hit);
                }
            });
        }
        for (auto& worker : workers) worker.join();
    };

    auto randomPattern = [&]() {
        Pattern pattern;
        pattern.value.resize(patternNets.size());
        for (size_t slot = 0; slot < patternNets.size(); slot++) pattern.value[slot] = random() & 1;
        // the clk_fe domain is captured in one pattern of eight
        size_t domainSlot = patternIndex[freeNets.back()];
        pattern.value[domainSlot] = (random() % 8) == 0;
        return pattern;
    };

    auto record = [&](const vector<Pattern>& batch, vector<int>& open, int& newly) {
        vector<int> firstLane;
        simulateBatch(batch, open, firstLane);
        vector<int> keepLane(batch.size(), -1);
        vector<vector<int>> laneFaults(batch.size());
        vector<int> still;
        newly = 0;
        for (size_t item = 0; item < open.size(); item++) {
            if (firstLane[item] >= 0) { laneFaults[firstLane[item]].push_back(open[item]); newly++; }
            else still.push_back(open[item]);
        }
        for (size_t lane = 0; lane < batch.size(); lane++) {
            if (laneFaults[lane].empty()) continue;
            for (int number : laneFaults[lane]) { klass[number] = CLASS_DT; detectedBy[number] = kept.size(); }
            kept.push_back(batch[lane]);
            keptDetects.push_back(laneFaults[lane]);
        }
        open.swap(still);
    };

    // random phase
    vector<int> open = targets;
    {
        int batches = 0, quiet = 0;
        while (!open.empty() && batches < randomLimit) {
            vector<Pattern> batch;
            for (int lane = 0; lane < 64; lane++) batch.push_back(randomPattern());
            int newly;
            record(batch, open, newly);
            batches++;
            if (newly < 64) quiet++; else quiet = 0;
            if (batches % 10 == 0 || quiet >= 4)
                note("random: " + to_string(batches) + " batches, " + to_string(kept.size()) + " patterns kept, " +
                     to_string(open.size()) + " targets open");
            if (quiet >= 4) break;
        }
        note("random: " + to_string(batches) + " batches of 64, " + to_string(kept.size()) + " patterns kept, " +
             to_string(open.size()) + " targets open");
    }

    // deterministic phase with cube merging
    {
        Podem podem(&capture), opener(&relaxed), outputOpener(&outputsOpen);
        vector<pair<int, int>> cube;
        vector<vector<int>> cubes;              // per open pattern: value by slot, -1 where free
        int tested = 0, redundant = 0, blockedCount = 0, aborted = 0, merged = 0;
        vector<char> targeted(F, 0);
        auto flush = [&]() {
            if (cubes.empty()) return;
            vector<int> still;
            for (int number : open) if (klass[number] < 0 || klass[number] == CLASS_UD) still.push_back(number);
            open.swap(still);
            for (size_t first = 0; first < cubes.size(); first += 64) {
                vector<Pattern> batch;
                for (size_t item = first; item < min(cubes.size(), first + 64); item++) {
                    Pattern pattern = randomPattern();
                    auto& values = cubes[item];
                    for (size_t slot = 0; slot < values.size(); slot++) if (values[slot] >= 0) pattern.value[slot] = values[slot];
                    batch.push_back(pattern);
                }
                int newly;
                record(batch, open, newly);
            }
            cubes.clear();
        };
        size_t cursor = 0;
        vector<int> queue = open;
        for (cursor = 0; cursor < queue.size(); cursor++) {
            int number = queue[cursor];
            if (klass[number] >= 0) continue;
            const Fault& fault = faults[number];
            int result = podem.run(fault, limit, cube);
            targeted[number] = 1;
            if (result == 1) {
                tested++;
                vector<int> values(patternNets.size(), -1);
                for (auto& item : cube) values[patternIndex[item.first]] = item.second;
                bool placed = false;
                for (auto& existing : cubes) {
                    bool fits = true;
                    for (size_t slot = 0; slot < values.size() && fits; slot++)
                        if (values[slot] >= 0 && existing[slot] >= 0 && existing[slot] != values[slot]) fits = false;
                    if (!fits) continue;
                    for (size_t slot = 0; slot < values.size(); slot++) if (values[slot] >= 0) existing[slot] = values[slot];
                    placed = true; merged++;
                    break;
                }
                if (!placed) cubes.push_back(values);
                if (cubes.size() >= poolSize) flush();
            } else if (result == 0) {
                int open_result = opener.run(fault, limit, cube);
                if (open_result == 0) { klass[number] = CLASS_RE; reason[number] = "proven untestable"; redundant++; }
                else if (open_result == 1) {
                    klass[number] = CLASS_MB; blockedCount++;
                    // a test with the macro outputs set alone, or one that needs a macro input observed
                    if (outputOpener.run(fault, limit, cube) == 1) {
                        reason[number] = "macro read data unknown";
                        for (auto& item : cube) if (sramOutMacro[item.first] >= 0) { macroOf[number] = sramOutMacro[item.first]; break; }
                    } else {
                        int site = fault.kind == 0 ? fault.net : gates[fault.gate].out;
                        reason[number] = inputReason(site);
                        macroOf[number] = macroReached[site];
                    }
                } else { klass[number] = CLASS_UD; reason[number] = "aborted with the macros open"; aborted++; }
            } else {
                klass[number] = CLASS_UD; reason[number] = "aborted"; aborted++;
            }
            if ((cursor + 1) % 2000 == 0)
                note("deterministic: " + to_string(cursor + 1) + " of " + to_string(queue.size()) + " targets, " +
                     to_string(tested) + " tests, " + to_string(merged) + " merged, " + to_string(redundant) + " redundant, " +
                     to_string(blockedCount) + " blocked, " + to_string(aborted) + " aborted, " + to_string(kept.size()) + " patterns");
        }
        flush();
        // a target that its own test did not show stays undetected
        for (int number : open) if (klass[number] < 0) {
            klass[number] = CLASS_UD; reason[number] = "test not confirmed by fault simulation";
        }
        note("deterministic: " + to_string(tested) + " tests, " + to_string(merged) + " merged, " + to_string(redundant) +
             " redundant, " + to_string(blockedCount) + " blocked, " + to_string(aborted) + " aborted, " +
             to_string(kept.size()) + " patterns");
    }

    // static compaction: reverse order fault simulation, then forward to name each fault's pattern
    vector<int> captured;
    for (size_t number = 0; number < F; number++) if (klass[number] == CLASS_DT && !byChain[number]) captured.push_back(number);
    // detectedBy holds the index of the kept pattern for capture faults; re-run from the last pattern
    {
        vector<int> open2 = captured;
        vector<Pattern> reversed(kept.rbegin(), kept.rend());
        vector<char> keep(kept.size(), 0);
        for (size_t first = 0; first < reversed.size() && !open2.empty(); first += 64) {
            size_t count = min<size_t>(64, reversed.size() - first);
            vector<Pattern> batch(reversed.begin() + first, reversed.begin() + first + count);
            vector<int> firstLane;
            simulateBatch(batch, open2, firstLane);
            vector<int> still;
            for (size_t item = 0; item < open2.size(); item++) {
                if (firstLane[item] >= 0) keep[kept.size() - 1 - (first + firstLane[item])] = 1;
                else still.push_back(open2[item]);
            }
            open2.swap(still);
        }
        if (!open2.empty()) fail(to_string(open2.size()) + " detected faults not seen again in compaction");
        vector<Pattern> compact;
        for (size_t index = 0; index < kept.size(); index++) if (keep[index]) compact.push_back(kept[index]);
        note("compaction: " + to_string(kept.size()) + " patterns to " + to_string(compact.size()));
        kept.swap(compact);

        vector<int> open3 = captured;
        for (size_t first = 0; first < kept.size() && !open3.empty(); first += 64) {
            size_t count = min<size_t>(64, kept.size() - first);
            vector<Pattern> batch(kept.begin() + first, kept.begin() + first + count);
            vector<int> firstLane;
            simulateBatch(batch, open3, firstLane);
            vector<int> still;
            for (size_t item = 0; item < open3.size(); item++) {
                if (firstLane[item] >= 0) detectedBy[open3[item]] = chainPatterns + first + firstLane[item];
                else still.push_back(open3[item]);
            }
            open3.swap(still);
        }
        if (!open3.empty()) fail(to_string(open3.size()) + " detected faults not seen in the final forward simulation");
    }

    // expected responses
    FILE* out = fopen(patternPath.c_str(), "w");
    if (!out) fail("cannot write " + patternPath);
    fprintf(out, "patterns %zu\n", kept.size() + chainPatterns);
    fprintf(out, "free_order");
    for (auto& name : freeNames) fprintf(out, " %s", name.c_str());
    fprintf(out, "\noutput_order");
    for (auto& item : outputs) fprintf(out, " %s", item.second.c_str());
    fprintf(out, "\n");
    // the chain tests, with no capture
    for (chainPass = 0; chainPass < chainPatterns; chainPass++) {
        string load(flops.size(), '0');
        for (size_t index = 0; index < flops.size(); index++) load[index] = '0' + chainBit(flops[index].chain, flops[index].position);
        fprintf(out, "pattern %d chain\nload %s\ncapture %s\n", chainPass, load.c_str(), load.c_str());
    }
    chainPass = 0;
    for (size_t first = 0; first < kept.size(); first += 64) {
        size_t count = min<size_t>(64, kept.size() - first);
        vector<W> good;
        applyBatch(kept, first, count, good);
        for (size_t lane = 0; lane < count; lane++) {
            const Pattern& pattern = kept[first + lane];
            u64 bit = 1ULL << lane;
            auto symbol = [&](int net) { return (good[net].one & bit) ? '1' : (good[net].zero & bit) ? '0' : 'X'; };
            string inputs, load, expectedOutputs, expectedCapture;
            for (size_t slot = 0; slot < freeNets.size(); slot++) inputs += '0' + pattern.value[slot];
            for (auto& flop : flops) load += '0' + pattern.value[patternIndex[flop.q]];
            for (auto& item : outputs) expectedOutputs += symbol(item.first);
            for (auto& flop : flops) expectedCapture += symbol(gates[flop.gate].out);
            int domain = pattern.value[patternIndex[freeNets.back()]];
            fprintf(out, "pattern %zu %s\ninputs %s\nload %s\noutputs %s\ncapture %s\n", first + lane + chainPatterns,
                    domain ? "clk_fe" : "clk_acq", inputs.c_str(), load.c_str(), expectedOutputs.c_str(), expectedCapture.c_str());
        }
    }
    fclose(out);

    // a BIST port input that no pattern showed is left to the March test
    for (size_t number = 0; number < F; number++)
        if (special[number].first == SPECIAL_PORT && klass[number] != CLASS_DT) {
            klass[number] = CLASS_BT; macroOf[number] = special[number].second; reason[number] = "macro BIST data or address input";
        }

    FILE* results = fopen(resultPath.c_str(), "w");
    if (!results) fail("cannot write " + resultPath);
    int counts[7] = {0, 0, 0, 0, 0, 0, 0};
    for (size_t number = 0; number < F; number++) {
        if (klass[number] < 0) fail("fault " + to_string(number) + " ended in no class");
        counts[klass[number]]++;
        fprintf(results, "%zu %s %d %d %s\n", number, CLASS_NAME[klass[number]],
                klass[number] == CLASS_DT ? detectedBy[number] : -1, macroOf[number],
                reason[number].empty() ? "-" : reason[number].c_str());
    }
    fclose(results);
    note(string("classes: DT ") + to_string(counts[0]) + ", RE " + to_string(counts[1]) + ", TI " + to_string(counts[2]) +
         ", MB " + to_string(counts[3]) + ", UD " + to_string(counts[4]) + ", BT " + to_string(counts[5]) + ", SP " +
         to_string(counts[6]) + ", patterns " + to_string(kept.size() + chainPatterns));
    fclose(log);
    return 0;
}
