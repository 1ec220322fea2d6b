# Facts of the host that can move a stage's result: the processor, the cores, the kernel, the memory, the
# huge-page mode and the limits that the tools read when they start, each tool's executable with the
# libraries that it links, and the packages that .ci/run installs. A stamp keeps them below HOST_MARKER, and
# only the lines above the marker decide whether the stage runs again, so the facts are those of the host
# that made the stage's result. The tools are those whose versions the stamp holds.
HOST_MARKER := host, not compared
HOST_TOOLS = $(filter-out --version,$(subst ;, ,$(TOOL_VERSIONS)))

define HOST_FACTS
echo "cpu $$(sed -n 's/^model name[[:space:]]*: //p' /proc/cpuinfo | sort | uniq -c | sed 's/^ *\([0-9]*\) /\1 x /')"; \
echo "$$(sed -n '1,/^$$/s/^\(cpu family\|model\|stepping\|microcode\)[[:space:]]*: /\1 /p' /proc/cpuinfo | paste -s -d ' ')"; \
echo "cpu flags $$(sed -n '1,/^$$/s/^flags[[:space:]]*: //p' /proc/cpuinfo)"; \
echo "cores $$(grep -c '^processor' /proc/cpuinfo) online, $$(nproc) usable"; \
echo "kernel $$(uname -srm)"; \
echo "memory $$(awk '/^MemTotal:/ { total = $$2 } /^MemAvailable:/ { free = $$2 } END { print total " kB, " free " kB available" }' /proc/meminfo), transparent hugepages $$(cat /sys/kernel/mm/transparent_hugepage/enabled 2>/dev/null || echo unknown), process THP_enabled $$(sed -n 's/^THP_enabled:[[:space:]]*//p' /proc/self/status)"; \
echo "limits: stack $$(ulimit -s), data $$(ulimit -d), address space $$(ulimit -v), cpu quota $$(cat /sys/fs/cgroup/cpu/cpu.cfs_quota_us /sys/fs/cgroup/cpu.max 2>/dev/null | head -1)"; \
for tool in $(HOST_TOOLS); do \
	path=$$(command -v $$tool) || { echo "$$tool not found"; continue; }; \
	echo "$$tool $$(sha256sum < $$path | cut -d ' ' -f 1) $$path"; \
	files=$$(ldd $$path 2>/dev/null | sed -n 's/.*=> \(\/[^ ]*\) .*/\1/p; s/^[[:space:]]*\(\/[^ ]*\) .*/\1/p') || true; \
	test -n "$$files" || echo "  no linked libraries: $$(ldd $$path 2>&1 | head -1 | sed 's/^[[:space:]]*//')"; \
	for library in $$files; do \
		echo "  $$(sha256sum < $$(readlink -f $$library) | cut -d ' ' -f 1) $$library"; \
	done; \
done; \
echo "$$(make --version | head -1)"; \
echo "$$(python3 --version 2>&1), pytest $$(python3 -c 'import importlib.metadata as metadata; print(metadata.version("pytest"))' 2>/dev/null || echo 'not installed')"
endef
