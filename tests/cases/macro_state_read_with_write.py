# A macro that also reads in some of its write cycles, as a reader that takes the bank being filled would

macro = sorted(name[:-len(".A_REN")] for name in activity if name.endswith("u_macro.A_REN") and activity[name][1] > 0)[0]
activity[f"{macro}.A_REN"][1] += 0.05
print(f"added reads in 5% of the cycles of {macro}, all of them write cycles")
