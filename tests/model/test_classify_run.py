from classify_run import report, score_scene


def test_scoring_on_a_small_frame():
    scenes = [score_scene("pairs", 1, 1280, 720), score_scene("distant", 1, 1280, 720)]
    rows = [row for scene in scenes for row in scene["sources"]]
    assert rows and all("correct" in row for row in rows)
    assert all(row["correct"] == ("cause" not in row) for row in rows)
    assert any(row["correct"] for row in rows)
    text, share = report(scenes)
    correct = sum(row["correct"] for row in rows)
    assert abs(share - correct / len(rows)) < 1e-12
    assert f"{correct} of {len(rows)} correct" in text
    for row in rows:
        if not row["correct"]:
            assert row["cause"] in text
