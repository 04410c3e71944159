#include "netlist.h"

#include <algorithm>
#include <map>

#include "liberty.h"

namespace eco {

// LOOKUP
int Netlist::find_net(const std::string& name) const {
  auto found = net_index_.find(name);
  return found == net_index_.end() ? no_id : found->second;
}

int Netlist::find_instance(const std::string& name) const {
  auto found = instance_index_.find(name);
  return found == instance_index_.end() ? no_id : found->second;
}

int Netlist::find_port(const std::string& name) const {
  auto found = port_index_.find(name);
  return found == port_index_.end() ? no_id : found->second;
}

int Netlist::find_pin(int instance, const std::string& pin_name) const {
  if (instance < 0 || instance >= static_cast<int>(instances.size())) return no_id;
  for (int pin : instances[instance].pins)
    if (pins[pin].name == pin_name) return pin;
  return no_id;
}

int Netlist::find_pin(const std::string& path) const {
  int port = find_port(path);
  if (port != no_id) return ports[port].pin;
  size_t slash = path.rfind('/');
  if (slash == std::string::npos) return no_id;
  return find_pin(find_instance(path.substr(0, slash)), path.substr(slash + 1));
}

std::string Netlist::pin_path(int pin) const {
  const NetlistPin& entry = pins[pin];
  if (entry.instance == no_id) return entry.name;
  return instances[entry.instance].name + "/" + entry.name;
}

bool Netlist::drives(int pin) const {
  const NetlistPin& entry = pins[pin];
  if (entry.instance == no_id) return entry.direction == PinDirection::input || entry.direction == PinDirection::inout;
  return entry.direction == PinDirection::output || entry.direction == PinDirection::inout;
}

int Netlist::driver(int net) const {
  for (int pin : nets[net].pins)
    if (drives(pin) && pins[pin].direction != PinDirection::inout) return pin;
  for (int pin : nets[net].pins)
    if (drives(pin)) return pin;
  return no_id;
}

std::vector<int> Netlist::loads(int net) const {
  std::vector<int> result;
  for (int pin : nets[net].pins)
    if (!drives(pin) || pins[pin].direction == PinDirection::inout) result.push_back(pin);
  return result;
}

int Netlist::constant_net(int value) {
  std::string name = value ? "1'b1" : "1'b0";
  int net = find_net(name);
  if (net != no_id) return net;
  net = add_net(name);
  nets[net].constant = value ? 1 : 0;
  return net;
}

// BINDING
void Netlist::bind(const LibertySet& liberty, const std::unordered_set<std::string>& physical_masters) {
  std::map<std::string, std::pair<int, std::string>> missing;  // master -> count, first instance
  for (size_t index = 0; index < instances.size(); index++) {
    NetlistInstance& instance = instances[index];
    if (instance.removed) continue;
    instance.cell = liberty.cell(instance.master);
    if (!instance.cell) {
      if (physical_masters.count(instance.master)) continue;
      auto& entry = missing[instance.master];
      if (entry.first++ == 0) entry.second = instance.name + " (line " + std::to_string(instance.line) + ")";
    }
  }
  if (!missing.empty()) {
    std::string message = file + ": " + std::to_string(missing.size()) +
                          " cell type(s) used by the netlist are missing from the Liberty files given:";
    int shown = 0;
    for (const auto& entry : missing) {
      if (shown++ == 10) {
        message += " ...";
        break;
      }
      message += " " + entry.first + " (" + std::to_string(entry.second.first) + " instances, first " +
                 entry.second.second + ")";
    }
    throw InputError(message);
  }

  for (size_t index = 0; index < instances.size(); index++) {
    NetlistInstance& instance = instances[index];
    if (instance.removed || !instance.cell) continue;
    const LibertyCell& cell = *instance.cell;
    std::vector<bool> present(cell.pins.size(), false);
    for (int pin : instance.pins) {
      NetlistPin& entry = pins[pin];
      int cell_pin = cell.pin_index(entry.name);
      if (cell_pin < 0 && cell.pin_index(entry.name + "[0]") >= 0) {
        // A one-bit connection to a bus pin
        entry.name += "[0]";
        cell_pin = cell.pin_index(entry.name);
      }
      if (cell_pin < 0)
        throw InputError(file + ":" + std::to_string(instance.line) + ": instance " + instance.name + " of " +
                         cell.name + " connects pin " + entry.name + ", which the Liberty cell does not have");
      entry.direction = cell.pins[cell_pin].direction;
      present[cell_pin] = true;
    }
    for (size_t k = 0; k < cell.pins.size(); k++) {
      const LibertyPin& cell_pin = cell.pins[k];
      if (present[k] || cell_pin.direction == PinDirection::internal) continue;
      add_pin(static_cast<int>(index), cell_pin.name, cell_pin.direction);
    }
  }
}

// EDITS
int Netlist::add_net(const std::string& name) {
  if (net_index_.count(name)) throw InputError("net " + name + " already exists");
  NetlistNet net;
  net.name = name;
  nets.push_back(net);
  int id = static_cast<int>(nets.size()) - 1;
  net_index_[name] = id;
  return id;
}

int Netlist::add_instance(const std::string& name, const std::string& master, const LibertyCell* cell) {
  if (instance_index_.count(name)) throw InputError("instance " + name + " already exists");
  NetlistInstance instance;
  instance.name = name;
  instance.master = master;
  instance.cell = cell;
  instances.push_back(instance);
  int id = static_cast<int>(instances.size()) - 1;
  instance_index_[name] = id;
  return id;
}

int Netlist::add_pin(int instance, const std::string& pin_name, PinDirection direction) {
  NetlistPin pin;
  pin.instance = instance;
  pin.name = pin_name;
  pin.direction = direction;
  pins.push_back(pin);
  int id = static_cast<int>(pins.size()) - 1;
  if (instance != no_id) instances[instance].pins.push_back(id);
  return id;
}

void Netlist::connect(int pin, int net) {
  if (pins[pin].net == net) return;
  disconnect(pin);
  pins[pin].net = net;
  if (net != no_id) nets[net].pins.push_back(pin);
  if (pins[pin].instance == no_id)
    for (NetlistPort& port : ports)
      if (port.pin == pin) port.net = net;
}

void Netlist::disconnect(int pin) {
  int net = pins[pin].net;
  if (net == no_id) return;
  auto& list = nets[net].pins;
  list.erase(std::remove(list.begin(), list.end(), pin), list.end());
  pins[pin].net = no_id;
  if (pins[pin].instance == no_id)
    for (NetlistPort& port : ports)
      if (port.pin == pin) port.net = no_id;
}

void Netlist::remove_instance(int instance) {
  for (int pin : instances[instance].pins) disconnect(pin);
  instances[instance].removed = true;
  instance_index_.erase(instances[instance].name);
}

void Netlist::rebuild_index() {
  net_index_.clear();
  instance_index_.clear();
  port_index_.clear();
  for (size_t k = 0; k < nets.size(); k++) {
    net_index_[nets[k].name] = static_cast<int>(k);
    for (const std::string& alias : nets[k].aliases) net_index_.emplace(alias, static_cast<int>(k));
  }
  for (size_t k = 0; k < instances.size(); k++)
    if (!instances[k].removed) instance_index_[instances[k].name] = static_cast<int>(k);
  for (size_t k = 0; k < ports.size(); k++) port_index_[ports[k].name] = static_cast<int>(k);
}

}  // namespace eco
