#!/usr/bin/env bash
# Packages and tools that the test command uses.
set -eu

# Debian packages
need_apt=()
command -v make >/dev/null || need_apt+=(make)
command -v rsync >/dev/null || need_apt+=(rsync)
python3 -c "import numpy" 2>/dev/null || need_apt+=(python3-numpy)
if [ ${#need_apt[@]} -gt 0 ]; then
  apt-get update
  apt-get install -y --no-install-recommends "${need_apt[@]}"
fi

# Installed EDA tools; a missing one fails the run
bash tools/check_tools.sh
for tool in signoff openroad verilator yosys klayout; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
[ -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" ] || { echo "missing IHP SG13G2 kit"; exit 1; }
echo "tools present"
