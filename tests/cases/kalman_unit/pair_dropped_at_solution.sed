# Drop the pending pair and LOAD request at the solution, so those submitted during a run are lost.
/^      pending <= 1'b1;$/{
n
s/    end else if (start) begin/    end else if (finish) begin/
}
/^      load_request <= 1'b1;$/{
n
s/    end else if (start) begin/    end else if (finish) begin/
}
