#!/usr/bin/env bash
# ==============================================================================
# install.sh  Install the packages that the build and tests use
# ==============================================================================
set -euo pipefail

# Debian packages
need_apt=()
command -v make >/dev/null || need_apt+=(make)
command -v rsync >/dev/null || need_apt+=(rsync)
if [ ${#need_apt[@]} -gt 0 ]; then
    apt-get update
    apt-get install -y "${need_apt[@]}"
fi

# Python packages
python3 -c "import pytest" 2>/dev/null || python3 -m pip install --quiet pytest

# Installed tools
bash tools/check_tools.sh
